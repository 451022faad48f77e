# Released layouts against their committed reference

RELEASED_LAYOUTS := 1_0_closed=$(FLOW_OUT)/final.def 1_0_eco=$(ECO_DIR)/final.def 1_1=$(INT8_DIR)/final.def \
	1_2_closed=$(G950_DIR)/flow/final.def 1_2_eco=$(G950_DIR)/eco/final.def \
	1_3_closed=$(COMPACT_DIR)/flow/final.def 1_3_eco=$(COMPACT_DIR)/eco/final.def \
	1_4_closed=$(SPARE_DIR)/flow/final.def 1_4_eco=$(SPARE_DIR)/eco/final.def 1_4_metal=$(SPARE_DIR)/metal/final.def
RELEASED_ABSTRACTS := 1_1=$(INT8_DIR)/views/acc_slice.lef 1_2=$(G950_DIR)/eco/views/acc_slice.lef \
	1_3=$(COMPACT_DIR)/eco/views/acc_slice.lef 1_4=$(SPARE_DIR)/eco/views/acc_slice.lef
RELEASED_REFERENCE := released/layouts.txt
RELEASED_CHECK_DIR := $(BUILD)/checks/released

LAYOUT_REFERENCE = $(PYTHON) scripts/layout_reference.py
released_arguments = $(addprefix --layout ,$(1)) $(addprefix --abstract ,$(RELEASED_ABSTRACTS))

.PHONY: released-reference released-reference-check test-released-reference-check

# Run by hand, and only when a released layout is meant to change. The DEFs and LEFs are not prerequisites in
# any of these targets, because they are built by other rules in another order. A missing one makes the script
# stop with exit 2 instead of starting a rebuild.
released-reference: scripts/layout_reference.py
	@mkdir -p $(dir $(RELEASED_REFERENCE))
	$(LAYOUT_REFERENCE) write $(call released_arguments,$(RELEASED_LAYOUTS)) --out $(RELEASED_REFERENCE)

released-reference-check: scripts/layout_reference.py $(RELEASED_REFERENCE)
	@mkdir -p $(RELEASED_CHECK_DIR)
	@status=0; $(LAYOUT_REFERENCE) compare $(call released_arguments,$(RELEASED_LAYOUTS)) \
	  --reference $(RELEASED_REFERENCE) > $(RELEASED_CHECK_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(RELEASED_CHECK_DIR)/compare.log; exit $$status

# Release 1.1 with drain_data[0] moved one M5 track must fail on that pin and on the digest of the whole file, and
# on nothing else
MOVED_PIN_LAYOUTS = $(patsubst 1_1=%,1_1=$(RELEASED_CHECK_DIR)/moved_pin.def,$(RELEASED_LAYOUTS))
MOVED_PIN_FAILS := FAIL 1_1 file sha256|FAIL 1_1 pin drain_data[0]|FAIL released layouts

test-released-reference-check: scripts/layout_reference.py $(RELEASED_REFERENCE) tests/cases/reference/moved_pin.sed
	@mkdir -p $(RELEASED_CHECK_DIR)
	@test -f $(INT8_DIR)/final.def || { echo "released reference: $(INT8_DIR)/final.def is missing"; exit 1; }
	sed -f tests/cases/reference/moved_pin.sed $(INT8_DIR)/final.def > $(RELEASED_CHECK_DIR)/moved_pin.def
	@status=0; $(LAYOUT_REFERENCE) compare $(call released_arguments,$(MOVED_PIN_LAYOUTS)) \
	  --reference $(RELEASED_REFERENCE) > $(RELEASED_CHECK_DIR)/moved_pin.log 2>&1 || status=$$?; \
	fails=$$(grep '^FAIL ' $(RELEASED_CHECK_DIR)/moved_pin.log | sed 's/: .*//' | LC_ALL=C sort | paste -sd '|'); \
	if [ $$status = 1 ] && [ "$$fails" = "$(MOVED_PIN_FAILS)" ]; then \
	  echo "released reference: moved pin caught"; \
	else \
	  cat $(RELEASED_CHECK_DIR)/moved_pin.log; echo "released reference: moved pin missed (exit $$status)"; exit 1; \
	fi
