# Hand-off to chip integration: the views of the final database in one folder, with a manifest

HANDOFF_DIR := $(BUILD_DIR)/handoff
SIGNOFF_DIR ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_MODES := func shift
PIN_TABLE := $(BUILD_DIR)/reports/pin_order.txt
HANDOFF_VIEWS := $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SDC_DIR := $(BUILD_DIR)/handoff_sdc
HANDOFF_SDCS := $(foreach mode,$(SIGNOFF_MODES),$(HANDOFF_SDC_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_CASES := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES := $(notdir $(HANDOFF_VIEWS) $(HANDOFF_SDCS)) $(DESIGN_TOP).gds $(DESIGN_TOP)_pin_order.txt \
	kit_setup.sh signoff/report.json
HANDOFF_SDC_SESSION = HANDOFF_SDC_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) HANDOFF_SDC_OUT=$@ $(OPENROAD) -log $@.log scripts/handoff_sdc.tcl

.PHONY: handoff handoff-selftest

# The hand-off SDC of each mode sources nothing: it names the reference registers of the port
# budgets that the project's SDC finds on the final database, one a corner, and must then give
# the same worst slacks, of the block and at its ports, in every mode and corner.
$(HANDOFF_SDC_DIR)/measure_%.txt: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(SDC_FILE) \
		scripts/handoff_sdc.tcl flow/scenes.tcl $(KIT_STAMP)
	mkdir -p $(HANDOFF_SDC_DIR)
	HANDOFF_SDC_STEP=measure $(HANDOFF_SDC_SESSION)

$(HANDOFF_SDCS) &: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SDC_DIR)/measure_$(case).txt) \
		$(SDC_FILE) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py compose --sdc $(SDC_FILE) --top $(DESIGN_TOP) --modes $(SIGNOFF_MODES) \
		--measured $(filter %.txt,$^) --out-dir $(HANDOFF_SDC_DIR)

$(HANDOFF_SDC_DIR)/compare_%.txt: $(HANDOFF_SDCS) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef \
		scripts/handoff_sdc.tcl flow/scenes.tcl $(KIT_STAMP)
	HANDOFF_SDC_STEP=compare $(HANDOFF_SDC_SESSION)

$(HANDOFF_SDC_DIR)/compared.txt: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SDC_DIR)/compare_$(case).txt) \
		scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py compare --modes $(SIGNOFF_MODES) \
		--measured $(HANDOFF_SDC_DIR)/measure_*.txt --compared $(filter %.txt,$^) > $@.tmp
	mv $@.tmp $@
	cat $@

# The comparison and the composition, each on a bad input: one slack off by 0.1 ps, and an SDC
# without the line that the hand-off copy replaces. Both must fail.
handoff-selftest:
	rm -rf $(BUILD_DIR)/handoff_selftest
	mkdir -p $(BUILD_DIR)/handoff_selftest
	cd $(BUILD_DIR)/handoff_selftest && for corner in SS TT FF; do \
		for clock in core_clk ctl_clk; do printf 'reference\tfunc\t%s\t%s\tu_a.q_reg$$_DFF_P_/CLK\n' $$corner $$clock; done; \
		for side in max min in_max in_min out_max out_min; do printf 'slack\tfunc\t%s\t%s\t12.50\n' $$corner $$side; done; \
	done > measure.txt && sed '$$s/12.50$$/12.60/' measure.txt > off.txt && grep -v '^source /opt/signoff/sdc.tcl$$' \
		$(CURDIR)/$(SDC_FILE) > nosource.sdc
	python3 scripts/handoff_sdc.py compare --modes func --measured $(BUILD_DIR)/handoff_selftest/measure.txt \
		--compared $(BUILD_DIR)/handoff_selftest/measure.txt
	! python3 scripts/handoff_sdc.py compare --modes func --measured $(BUILD_DIR)/handoff_selftest/measure.txt \
		--compared $(BUILD_DIR)/handoff_selftest/off.txt
	python3 scripts/handoff_sdc.py compose --sdc $(SDC_FILE) --modes func \
		--measured $(BUILD_DIR)/handoff_selftest/measure.txt --out-dir $(BUILD_DIR)/handoff_selftest
	! python3 scripts/handoff_sdc.py compose --sdc $(BUILD_DIR)/handoff_selftest/nosource.sdc --modes func \
		--measured $(BUILD_DIR)/handoff_selftest/measure.txt --out-dir $(BUILD_DIR)/handoff_selftest
	@echo "handoff-selftest: PASS (both bad inputs failed)"

# The floorplan writes the pin table as it places the pins.
$(PIN_TABLE): $(BUILD_DIR)/floorplan.odb
	@test -s $@ || { echo "handoff: no pin table $@ beside $<" >&2; exit 1; }

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC_DIR)/compared.txt $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb \
		$(PIN_TABLE) scripts/kit_setup.sh $(SIGNOFF_DIR)/report.json scripts/handoff_manifest.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/signoff
	cp $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(PIN_TABLE) $(HANDOFF_DIR)/$(DESIGN_TOP)_pin_order.txt
	cp scripts/kit_setup.sh $(HANDOFF_DIR)/
	cp -p $(SIGNOFF_DIR)/report.json $(HANDOFF_DIR)/signoff/
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --report $(SIGNOFF_DIR)/report.json \
		--layout $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds --lef $(DESIGN_TOP).lef --expect $(HANDOFF_FILES)
