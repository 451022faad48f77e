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

# Release 1.3's abstract is the footprint: keep-outs in the edge band where it has no metal, as for the 950 MHz
# grade, removed again after detailed routing
export EDGE_KEEPOUT
export BASE_PRE_GLOBAL_ROUTE_TCL := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(GRADE_DIR)/post_detail_route.tcl
