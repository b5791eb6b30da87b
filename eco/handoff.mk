# Hand-off of release 1.1: the release's hand-off rules on the ECO's database, which keeps
# release 1.0's floorplan and pin table. Run as make -f eco/handoff.mk handoff.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_TOP := xde
RELEASE_DIR := build/xde
BUILD_DIR := build/eco
KIT_DIR ?= /var/cache/xde-kit
THREADS ?= 8
SDC_FILE ?= constraints/xde.sdc
SIGNOFF_DIR := build/signoff/xde-eco
KIT_STAMP := $(KIT_DIR)/.manifest
OPENROAD = openroad -exit -no_init -threads $(THREADS)
FLOW_HOME ?= /opt/orfs/flow
export KIT_DIR FLOW_HOME BUILD_DIR DESIGN_TOP SDC_FILE
export TMPDIR := /tmp
# the manifest names the ECO's patch
export HANDOFF_ECO := eco/r24.patch

VIEW_CORNERS := SS TT FF
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef .v .spef _scan_chains.txt)

include flow/handoff.mk

$(BUILD_DIR)/floorplan.odb: $(RELEASE_DIR)/floorplan.odb $(RELEASE_DIR)/reports/pin_order.txt
	mkdir -p $(BUILD_DIR)/reports
	cp $(RELEASE_DIR)/reports/pin_order.txt $(BUILD_DIR)/reports/pin_order.txt
	ln -sfn ../xde/floorplan.odb $@
