# Layout settings of release 1.4: the compact outline's settings, with spare cells created after global
# placement and the spare flops held once the clock tree is built

include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

SPARE_DIR := $(PROJECT_DIR)/flow/spare

export SPARE_PLAN = $(SPARE_DIR)/plan.txt
export SPARE_TCL = $(SPARE_DIR)/spares.tcl
export BASE_POST_GLOBAL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(SPARE_DIR)/post_global_place.tcl
export BASE_SCAN_ORDER_TCL := $(SCAN_ORDER_TCL)
export SCAN_ORDER_TCL = $(SPARE_DIR)/scan_order.tcl
