# Back end after placement: clock tree, routing, finishing and hand-off views

BACKEND_COMMON := $(STAGE_COMMON) flow/scenes.tcl
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef .v .spef _scan_chains.txt)

.PHONY: cts hold-classes route eco finish views

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/final.png
views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	$(VIEWS_DIR)/$(DESIGN_TOP).sdc

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl $(BACKEND_COMMON)
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

# hold buffers of the clock stage by endpoint class
hold-classes: $(BUILD_DIR)/reports/hold_classes.rpt

$(BUILD_DIR)/reports/hold_classes.rpt: $(BUILD_DIR)/cts.odb flow/hold_classes.tcl $(BACKEND_COMMON)
	$(OPENROAD) -log $(LOGS)/hold_classes.log flow/hold_classes.tcl

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl $(BACKEND_COMMON)
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# hold ECO on the routed database
$(BUILD_DIR)/reports/eco_swaps.txt $(BUILD_DIR)/reports/eco_clock_splits.txt &: $(BUILD_DIR)/route.odb flow/eco.tcl $(BACKEND_COMMON)
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/reports/eco_swaps.txt $(BUILD_DIR)/reports/eco_clock_splits.txt \
		flow/eco_apply.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(LOGS)/eco_apply.log flow/eco_apply.tcl

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/eco.odb \
		flow/finish.tcl flow/stream_gds.py $(BACKEND_COMMON)
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final.def scripts/layout_png.py
	python3 scripts/layout_png.py --kit $(KIT_DIR) --width 640 $< $@

# views
$(VIEW_FILES) &: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views.tcl $(BACKEND_COMMON)
	VIEW_CORNER= $(OPENROAD) -log $(LOGS)/views.log flow/views.tcl

# one session for each corner
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views.tcl $(BACKEND_COMMON)
	VIEW_CORNER=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN_TOP).sdc: $(SDC_FILE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@
