# Release 1.1: the R24 fix as a functional ECO on the routed database of release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/r24.patch
ECO_COPIED := rtl model tb tests design.json
ECO_STAMP := $(ECO_SRC)/.patched
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL = $(shell python3 eco/design.py --files $(ECO_SRC))
ECO_ENV = BUILD_DIR=$(ECO_DIR) BASE_DIR=$(BUILD_DIR) RTL_FILES="$(ECO_RTL)" RTL_INCLUDES=


.PHONY: eco-src eco-synth eco-place eco-route eco-finish eco-views eco-handoff

eco-src: $(ECO_STAMP)
eco-synth: $(ECO_DIR)/synth.v
eco-place: $(ECO_DIR)/eco_placed.odb
eco-route: $(ECO_DIR)/eco_spliced.def
eco-finish: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/final.png

# The frozen sources, copied and patched
$(ECO_STAMP): $(ECO_PATCH) eco/design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design.py $(ECO_SRC)
	touch $@

# synthesis of the patched RTL with the frozen settings
$(ECO_DIR)/synth.v: $(ECO_STAMP) flow/synth.tcl $(KIT_STAMP)
	mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) yosys -c flow/synth.tcl -l $(ECO_DIR)/logs/synth.log > /dev/null
	scripts/synth_summary.sh $(ECO_DIR)/reports/synth_stat.txt

# the changed registers' fan-in cones of the patched netlist
$(ECO_DIR)/cones.json $(ECO_DIR)/cones.tcl &: $(ECO_DIR)/synth.v $(BUILD_DIR)/synth.v eco/cones.py eco/r24.registers
	python3 eco/cones.py --synth $(ECO_DIR)/synth.v --base $(BUILD_DIR)/synth.v \
		--registers eco/r24.registers --out $(ECO_DIR)/cones.json --tcl $(ECO_DIR)/cones.tcl --report $(ECO_DIR)/reports/cones.txt

# the cones into the final database, placed and repaired among locked cells
$(ECO_DIR)/eco_placed.odb $(ECO_DIR)/eco_placed.def $(ECO_DIR)/eco_placed.guide $(ECO_DIR)/reports/eco_reroute.txt &: \
		$(BUILD_DIR)/final.odb $(ECO_DIR)/cones.tcl eco/eco.tcl $(BACKEND_COMMON)
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/logs/eco.log eco/eco.tcl

# The changed nets routed among release 1.0's wires, those far from them held as special wires,
# then spliced into the placed DEF, round by round. After each round, the patches that the router
# put on nets that it did not route again are taken out (eco/patches.py), and the router's checker
# runs on the result against release 1.0's final DEF (eco/check.tcl). The held nets that the ECO's
# markers name stay ordinary wires in the next round, which routes everything again from the
# placed DEF; the rounds end when a check names no new held net or after ECO_ROUTE_ROUNDS. The
# first round starts from eco/r24.keep, which run 021's third round wrote. Markers still
# left go on to sign-off, which judges them.
ECO_ROUTE_ROUNDS ?= 4
ECO_ROUTE_SCRIPTS := eco/route.tcl eco/route_procs.tcl eco/check.tcl eco/splice.py eco/patches.py eco/def_nets.py eco/r24.keep
$(ECO_DIR)/reports/eco_check_base.rpt: $(BUILD_DIR)/final.def eco/check.tcl eco/route_procs.tcl $(STAGE_COMMON)
	mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) CHECK_DEF=base $(OPENROAD) -log $(ECO_DIR)/logs/eco_check_base.log eco/check.tcl

$(ECO_DIR)/eco_spliced.def $(ECO_DIR)/reports/eco_check.txt &: $(ECO_DIR)/eco_placed.def $(ECO_DIR)/eco_placed.guide \
		$(ECO_DIR)/reports/eco_reroute.txt $(ECO_DIR)/reports/eco_check_base.rpt $(ECO_ROUTE_SCRIPTS) $(STAGE_COMMON)
	rm -f $(ECO_DIR)/reports/eco_keep_*.txt $(ECO_DIR)/reports/eco_check_[0-9]* $(ECO_DIR)/reports/eco_patches_*.txt
	cp eco/r24.keep $(ECO_DIR)/reports/eco_keep_1.txt
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
		$(ECO_ENV) ECO_KEEP=$(ECO_DIR)/reports/eco_keep_$$round.txt $(OPENROAD) \
			-log $(ECO_DIR)/logs/eco_route_$$round.log eco/route.tcl; \
		python3 eco/splice.py --placed $(ECO_DIR)/eco_placed.def --routed $(ECO_DIR)/eco_routed_nets.def \
			--nets $(ECO_DIR)/reports/eco_reroute.txt --extra $(ECO_DIR)/reports/eco_reroute_extra.txt \
			--out $(ECO_DIR)/eco_spliced_raw.def; \
		python3 eco/patches.py --placed $(ECO_DIR)/eco_placed.def --spliced $(ECO_DIR)/eco_spliced_raw.def \
			--out $(ECO_DIR)/eco_spliced_$$round.def --report $(ECO_DIR)/reports/eco_patches_$$round.txt; \
		$(ECO_ENV) CHECK_DEF=$(ECO_DIR)/eco_spliced_$$round.def CHECK_TAG=$$round \
			ECO_KEEP=$(ECO_DIR)/reports/eco_keep_$$round.txt ECO_KEEP_NEXT=$(ECO_DIR)/reports/eco_keep_$$((round + 1)).txt \
			ECO_ROUTED="$(ECO_DIR)/reports/eco_reroute.txt $(ECO_DIR)/reports/eco_reroute_extra.txt" \
			$(OPENROAD) -log $(ECO_DIR)/logs/eco_check_$$round.log eco/check.tcl; \
		last=$$round; \
		[ -e $(ECO_DIR)/reports/eco_keep_$$((round + 1)).txt ] || break; \
	done; \
	cp $(ECO_DIR)/eco_spliced_$$last.def $(ECO_DIR)/eco_spliced.def; \
	cp $(ECO_DIR)/reports/eco_check_$$last.txt $(ECO_DIR)/reports/eco_check.txt; \
	grep -v '^marker' $(ECO_DIR)/reports/eco_check.txt

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco_spliced.def eco/load.tcl $(STAGE_COMMON)
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/logs/eco_load.log eco/load.tcl

# finishing and views as for the release, on the ECO's database
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.spef &: $(ECO_DIR)/eco.odb \
		flow/finish.tcl flow/stream_gds.py $(BACKEND_COMMON)
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/logs/finish.log flow/finish.tcl

$(ECO_DIR)/reports/final.png: $(ECO_DIR)/final.def scripts/layout_png.py
	python3 scripts/layout_png.py --kit $(KIT_DIR) --width 640 $< $@

ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS_DIR)/$(DESIGN_TOP),.lef .v .spef _scan_chains.txt)
eco-views: $(ECO_VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	$(ECO_VIEWS_DIR)/$(DESIGN_TOP).sdc

$(ECO_VIEW_FILES) &: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/views.tcl $(BACKEND_COMMON)
	$(ECO_ENV) VIEW_CORNER= $(OPENROAD) -log $(ECO_DIR)/logs/views.log flow/views.tcl

$(ECO_VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/views.tcl $(BACKEND_COMMON)
	$(ECO_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(ECO_DIR)/logs/views_$*.log flow/views.tcl

$(ECO_VIEWS_DIR)/$(DESIGN_TOP).sdc: $(SDC_FILE)
	mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

# The project's own checks on the ECO's database and RTL, each with its selftest: withdrawn
# shape, floorplan and pins, scan shift through every chain, four-state simulation
ECO_PATCHED_RTL = $(foreach file,$(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' $(ECO_PATCH)),$(file)=$(ECO_SRC)/$(file))
.PHONY: eco-checks
eco-checks: $(ECO_DIR)/final.odb $(ECO_VIEW_FILES)
	scripts/check_withdrawn.py --kit $(KIT_DIR) --netlists $(ECO_DIR)
	BUILD_DIR=$(ECO_DIR) CHECK_ODB=$(ECO_DIR)/final.odb CHECK_FINISHED=1 PIN_TABLE=$(BUILD_DIR)/reports/pin_order.txt \
		$(OPENROAD) -log $(ECO_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl
	scripts/scan_shift_sim.py --odb $(ECO_DIR)/final.odb --chains $(ECO_VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt \
		--kit $(KIT_DIR) --threads $(CHECK_THREADS) --work $(ECO_DIR)/scan_shift
	scripts/scan_shift_sim.py --odb $(ECO_DIR)/final.odb --chains $(ECO_VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt \
		--kit $(KIT_DIR) --threads $(CHECK_THREADS) --work $(ECO_DIR)/scan_shift_selftest --break-chain $(SCAN_BROKEN_CHAIN)
	scripts/four_state_sim.sh $(ECO_DIR)/fourstate $(ECO_PATCHED_RTL)
	mkdir -p $(ECO_DIR)/fourstate_selftest
	sed "s/res_valid <= 1'b0;/res_valid <= res_valid;/" $(ECO_SRC)/rtl/xde_result.sv \
		> $(ECO_DIR)/fourstate_selftest/xde_result.sv
	! cmp -s $(ECO_SRC)/rtl/xde_result.sv $(ECO_DIR)/fourstate_selftest/xde_result.sv
	! scripts/four_state_sim.sh $(ECO_DIR)/fourstate_selftest $(ECO_PATCHED_RTL) \
		rtl/xde_result.sv=$(ECO_DIR)/fourstate_selftest/xde_result.sv | tee $(ECO_DIR)/fourstate_selftest/check.log
	grep -q '^FOUR-STATE FAIL: unknown after reset: .*res_valid' $(ECO_DIR)/fourstate_selftest/check.log

# hand-off of release 1.1 from the ECO's database and its sign-off run
eco-handoff:
	$(MAKE) -f eco/handoff.mk handoff KIT_DIR=$(KIT_DIR) THREADS=$(THREADS)
