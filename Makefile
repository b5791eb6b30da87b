# Orrisroot-XDE build: kit, synthesis, back end and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
DESIGN_TOP := xde
FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR ?= /var/cache/xde-kit
BUILD_DIR ?= build/xde
THREADS ?= 8
SDC_FILE ?= constraints/xde.sdc

# synthesis
CLOCK_PERIOD_PS := 1250
SYNTH_VT ?= LVT
CLOCK_GATE_MIN_FLOPS ?= 4

# Floorplan. The outline was sized at 54% of the core in run 005 and is fixed since RTL freeze,
# so a later netlist keeps the die and its utilization is reported against it. The first placed
# run grew the scan netlist's cell area by 0.0% (repair removed as many synthesis buffers as it
# added), hence no placement growth.
UTILIZATION ?= 0.54
PLACE_GROWTH ?= 0.0
PLACE_DENSITY ?= 0.60
DIE_AREA ?= 222.534 139.050

RTL_FILES = $(shell python3 scripts/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES = $(shell python3 scripts/design_files.py $(DESIGN_JSON) inc)

export KIT_DIR KIT_SOURCE FLOW_HOME BUILD_DIR DESIGN_TOP SDC_FILE CLOCK_PERIOD_PS SYNTH_VT CLOCK_GATE_MIN_FLOPS
export UTILIZATION PLACE_GROWTH PLACE_DENSITY DIE_AREA RTL_FILES RTL_INCLUDES
export TMPDIR := /tmp

KIT_STAMP := $(KIT_DIR)/.manifest
OPENROAD = openroad -exit -no_init -threads $(THREADS)
LOGS := $(BUILD_DIR)/logs
STAGE_COMMON := flow/common.tcl $(SDC_FILE) $(KIT_STAMP)

.PHONY: kit synth floorplan scan pdn place flow ir early check-flow check-withdrawn \
	check-kit-selftest check-selftest clean FORCE

# kit
kit: $(KIT_STAMP)

$(KIT_STAMP): FORCE
	scripts/kit_setup.sh $(KIT_SOURCE) $(KIT_DIR)
	scripts/check_withdrawn.py --kit $(KIT_DIR)

check-kit-selftest: $(KIT_STAMP)
	@echo "== the original platform still holds the withdrawn shape: the check must fail"
	! scripts/check_withdrawn.py --kit $(KIT_SOURCE)
	@echo "== the kit copy: the check must pass"
	scripts/check_withdrawn.py --kit $(KIT_DIR)

# synthesis
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(KIT_STAMP)
	mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/synth.log > /dev/null
	scripts/synth_summary.sh $(BUILD_DIR)/reports/synth_stat.txt

# back end through global placement
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
flow: place

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl scripts/pin_order.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb flow/pdn.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

# static IR drop on the placed database
ir: $(BUILD_DIR)/reports/ir.rpt

$(BUILD_DIR)/reports/ir.rpt: $(BUILD_DIR)/place.odb flow/ir.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(LOGS)/ir.log flow/ir.tcl

# checks
check-withdrawn: $(BUILD_DIR)/place.odb
	scripts/check_withdrawn.py --kit $(KIT_DIR) --netlists $(dir $(BUILD_DIR))

check-flow: $(BUILD_DIR)/place.odb check-withdrawn
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-selftest: $(BUILD_DIR)/place.odb
	scripts/check_selftest.sh

early: $(BUILD_DIR)/place.odb
	signoff run signoff/xde.toml --early $(BUILD_DIR)/place.odb --out build/signoff-early -j $(THREADS)

# clock tree, routing, finishing and views
include flow/backend.mk
include flow/handoff.mk

# scan shift and four-state simulations
include flow/checks.mk

# release 1.1: the R24 fix as an ECO on the routed database
include eco/eco.mk

# Sign-off from a clean checkout: the kit through release 1.0's views, the project's own checks,
# the ECO of release 1.1 and the same checks on it, then the sign-off run of each configuration.
# Both runs go ahead whatever the first gives, and a failing verdict of either then stops make.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv. The placement targets are
# held on the placed database and the scan shift runs on the final one, with the chains that
# views traced. Release 1.0's sign-off run goes side by side with the ECO's build, which reads
# none of its results, on SIGNOFF_SIDE_THREADS jobs beside the ECO's THREADS; the ECO's run
# follows. Only one run at a time writes runs/signoff.csv. ECO_SIGNOFF_FLAGS, which defaults to
# SIGNOFF_FLAGS, serves the ECO's run alone: with --record there, release 1.0's run is compared
# with its recorded figures while the ECO's run writes its own.
SIGNOFF_SIDE_THREADS ?= 6
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_STATUS := build/signoff/xde.status
.PHONY: signoff signoff-release eco-build
signoff:
	$(MAKE) kit
	$(MAKE) views finish
	$(MAKE) check-flow check-selftest check-kit-selftest
	$(MAKE) check-scan check-scan-selftest SCAN_ODB=$(BUILD_DIR)/final.odb \
		SCAN_CHAINS=$(VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt
	$(MAKE) check-fourstate check-fourstate-selftest
	$(MAKE) -j2 signoff-release eco-build
	status=$$(cat $(SIGNOFF_STATUS)); \
	signoff run signoff/xde_eco.toml --out build/signoff/xde-eco -j $(THREADS) $(ECO_SIGNOFF_FLAGS) || status=1; \
	exit $$status

# release 1.0's run; its verdict is kept for the end, so that the ECO's run goes ahead anyway
signoff-release:
	mkdir -p $(dir $(SIGNOFF_STATUS))
	rm -f $(SIGNOFF_STATUS)
	if signoff run signoff/xde.toml --out build/signoff/xde -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS); \
	then echo 0 > $(SIGNOFF_STATUS); else echo 1 > $(SIGNOFF_STATUS); fi

eco-build:
	$(MAKE) eco-views eco-finish
	$(MAKE) eco-checks

# CI: the function checks of both releases and the flow through global placement, side by side.
# Release 1.0's bench, coverage and mutants are the longest leg (34 minutes at 4 jobs in a CI
# rehearsal of run 018), so it gets CI_FUNCTION_JOBS and the two others SIGNOFF_THREADS.
SIGNOFF_THREADS ?= 4
CI_FUNCTION_JOBS ?= 9
.PHONY: ci ci-function ci-eco ci-flow

ci:
	$(MAKE) -j3 ci-function ci-eco ci-flow

ci-function:
	python3 -m pytest -q model/tests
	signoff run signoff/xde.toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(CI_FUNCTION_JOBS)
	$(MAKE) check-fourstate

ci-eco: $(ECO_STAMP)
	cd $(ECO_SRC) && python3 -m pytest -q model/tests
	signoff run signoff/xde_eco.toml --only lock,design,bench --out build/signoff-eco-function -j $(SIGNOFF_THREADS)

ci-flow: check-kit-selftest handoff-selftest
	$(MAKE) check-flow
	$(MAKE) early
	$(MAKE) check-scan

clean:
	rm -rf $(BUILD_DIR)

FORCE:
