# Hand-off to chip integration: the views of the final database in one folder, with a manifest

HANDOFF_DIR := $(BUILD_DIR)/handoff
SIGNOFF_DIR ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_MODES := func shift
PIN_TABLE := $(BUILD_DIR)/reports/pin_order.txt
HANDOFF_VIEWS := $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	$(VIEWS_DIR)/$(DESIGN_TOP).sdc
HANDOFF_FILES := $(notdir $(HANDOFF_VIEWS)) $(DESIGN_TOP).gds $(DESIGN_TOP)_pin_order.txt \
	$(foreach mode,$(SIGNOFF_MODES),$(DESIGN_TOP)_$(mode).sdc) kit_setup.sh signoff/report.json

.PHONY: handoff

# The floorplan writes the pin table as it places the pins.
$(PIN_TABLE): $(BUILD_DIR)/floorplan.odb
	@test -s $@ || { echo "handoff: no pin table $@ beside $<" >&2; exit 1; }

# The SDC takes its mode from SIGNOFF_MODE, so each mode gets a file that sets it and reads the
# SDC from its own folder.
handoff: $(HANDOFF_VIEWS) $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb $(PIN_TABLE) scripts/kit_setup.sh \
		$(SIGNOFF_DIR)/report.json scripts/handoff_manifest.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/signoff
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(PIN_TABLE) $(HANDOFF_DIR)/$(DESIGN_TOP)_pin_order.txt
	cp scripts/kit_setup.sh $(HANDOFF_DIR)/
	cp -p $(SIGNOFF_DIR)/report.json $(HANDOFF_DIR)/signoff/
	for mode in $(SIGNOFF_MODES); do \
		printf '# $(DESIGN_TOP) constraints in mode %s\nset ::SIGNOFF_MODE %s\nsource [file join [file dirname [info script]] $(DESIGN_TOP).sdc]\n' \
			$$mode $$mode > $(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --report $(SIGNOFF_DIR)/report.json \
		--layout $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds --lef $(DESIGN_TOP).lef --expect $(HANDOFF_FILES)
