include tools/pnr.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DONT_USE ?= $(BUILD)/cells/dont_use.txt
SLICE_SDC ?= constraints/skb_slice_func.sdc
TOP_SDC ?= constraints/skb_top_func.sdc

SLICE_LAYOUT ?= $(BUILD)/skb_slice/layout
TOP_LAYOUT := $(BUILD)/skb_top/layout
SLICE_VIEWS := $(SLICE_LAYOUT)/skb_slice.lef $(SLICE_LAYOUT)/skb_slice.lib
LAYOUT_LIBRARY := $(wildcard flow/common/*.tcl)
TOP_LEFS := $(SLICE_LAYOUT)/skb_slice.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SLICE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

layout_environment = env FLOW_DIR=flow DESIGN=$(1) RESULTS=$(BUILD)/$(1)/layout PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=$(2) DONT_USE=$(DONT_USE) SLICE_LAYOUT=$(SLICE_LAYOUT)

# run_layout design,sdc,script,log
define run_layout
	@mkdir -p $(BUILD)/$(1)/layout/logs
	$(call layout_environment,$(1),$(2)) $(PNR) $(3) > $(BUILD)/$(1)/layout/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/layout/logs/$(4).log; exit 1; }
endef

# SLICE
$(SLICE_LAYOUT)/1_floorplan.odb: flow/skb_slice/floorplan.tcl $(BUILD)/skb_slice/synth.v $(SLICE_SDC) $(DONT_USE) \
  flow/skb_slice/settings.tcl $(LAYOUT_LIBRARY)
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,1_floorplan)

$(SLICE_LAYOUT)/2_macros.odb: flow/skb_slice/macros.tcl $(SLICE_LAYOUT)/1_floorplan.odb
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,2_macros)

$(SLICE_LAYOUT)/3_pins.odb: flow/skb_slice/pins.tcl $(SLICE_LAYOUT)/2_macros.odb
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,3_pins)

$(SLICE_LAYOUT)/4_grid.odb: flow/skb_slice/grid.tcl $(SLICE_LAYOUT)/3_pins.odb
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,4_grid)

$(SLICE_LAYOUT)/5_scan.odb: flow/common/scan_swap.tcl $(SLICE_LAYOUT)/4_grid.odb
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,5_scan)

$(SLICE_LAYOUT)/6_place.odb: flow/skb_slice/place.tcl $(SLICE_LAYOUT)/5_scan.odb
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,6_place)

$(SLICE_VIEWS) &: flow/skb_slice/abstract.tcl $(SLICE_LAYOUT)/6_place.odb
	$(call run_layout,skb_slice,$(SLICE_SDC),$<,abstract)

# TOP
$(TOP_LAYOUT)/1_floorplan.odb: flow/skb_top/floorplan.tcl $(BUILD)/skb_top/synth.v $(TOP_SDC) $(DONT_USE) \
  $(SLICE_VIEWS) flow/skb_top/settings.tcl $(LAYOUT_LIBRARY)
	$(call run_layout,skb_top,$(TOP_SDC),$<,1_floorplan)

$(TOP_LAYOUT)/2_macros.odb: flow/skb_top/macros.tcl $(TOP_LAYOUT)/1_floorplan.odb
	$(call run_layout,skb_top,$(TOP_SDC),$<,2_macros)

$(TOP_LAYOUT)/3_pins.odb: flow/skb_top/pins.tcl $(TOP_LAYOUT)/2_macros.odb
	$(call run_layout,skb_top,$(TOP_SDC),$<,3_pins)

$(TOP_LAYOUT)/4_grid.odb: flow/skb_top/grid.tcl $(TOP_LAYOUT)/3_pins.odb
	$(call run_layout,skb_top,$(TOP_SDC),$<,4_grid)

$(TOP_LAYOUT)/5_scan.odb: flow/common/scan_swap.tcl $(TOP_LAYOUT)/4_grid.odb
	$(call run_layout,skb_top,$(TOP_SDC),$<,5_scan)

$(TOP_LAYOUT)/6_place.odb: flow/skb_top/place.tcl $(TOP_LAYOUT)/5_scan.odb
	$(call run_layout,skb_top,$(TOP_SDC),$<,6_place)

# PICTURES
# OpenROAD cannot read the layout tool's database, so pictures are drawn
# from the placed DEF.
define picture
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(2) BLOCK_LEFS="$(3)" IMAGE_LAYERS="$(4)" IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(1)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(1)/logs/picture.log; exit 1; }
endef

$(SLICE_LAYOUT)/skb_slice.png: flow/common/image.tcl $(SLICE_LAYOUT)/6_place.odb
	$(call picture,$(SLICE_LAYOUT),$(SLICE_LAYOUT)/6_place.def,$(SLICE_LEFS),M4 M5)

$(TOP_LAYOUT)/skb_top.png: flow/common/image.tcl $(TOP_LAYOUT)/6_place.odb
	$(call picture,$(TOP_LAYOUT),$(TOP_LAYOUT)/6_place.def,$(TOP_LEFS),M4 M9)

# TARGETS
.PHONY: slice-floorplan slice-macros slice-pins slice-grid slice-scan slice-place slice-abstract slice-picture \
  top-floorplan top-macros top-pins top-grid top-scan top-place top-picture layout \
  check-floorplan check-floorplan-slice check-floorplan-fails

slice-floorplan: $(SLICE_LAYOUT)/1_floorplan.odb
slice-macros: $(SLICE_LAYOUT)/2_macros.odb
slice-pins: $(SLICE_LAYOUT)/3_pins.odb
slice-grid: $(SLICE_LAYOUT)/4_grid.odb
slice-scan: $(SLICE_LAYOUT)/5_scan.odb
slice-place: $(SLICE_LAYOUT)/6_place.odb
slice-abstract: $(SLICE_VIEWS)
slice-picture: $(SLICE_LAYOUT)/skb_slice.png
top-floorplan: $(TOP_LAYOUT)/1_floorplan.odb
top-macros: $(TOP_LAYOUT)/2_macros.odb
top-pins: $(TOP_LAYOUT)/3_pins.odb
top-grid: $(TOP_LAYOUT)/4_grid.odb
top-scan: $(TOP_LAYOUT)/5_scan.odb
top-place: $(TOP_LAYOUT)/6_place.odb
top-picture: $(TOP_LAYOUT)/skb_top.png
layout: slice-picture top-picture

# FLOORPLAN CHECKS
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --flow flow --platform $(PLATFORM_DIR)

check-floorplan-slice: $(SLICE_LAYOUT)/6_place.odb
	$(FLOORPLAN_CHECK) --slice $(SLICE_LAYOUT)

check-floorplan: $(SLICE_LAYOUT)/6_place.odb $(TOP_LAYOUT)/6_place.odb
	$(FLOORPLAN_CHECK) --slice $(SLICE_LAYOUT) --top $(TOP_LAYOUT)

# The bad case has an unmirrored bank 0 macro, an encoder pin on the north
# edge and a chain that ends on a synchronizer's first stage.
check-floorplan-fails:
	@mkdir -p $(BUILD)/checks
	$(FLOORPLAN_CHECK) --slice tests/cases/floorplan_bad > $(BUILD)/checks/floorplan_bad.log; test $$? -eq 1
	grep -q '^FAIL  macro columns' $(BUILD)/checks/floorplan_bad.log
	grep -q '^FAIL  pin sides.*enc_data\[0\] on top' $(BUILD)/checks/floorplan_bad.log
	grep -q '^FAIL  chain 0: ends on the synchronizer stage' $(BUILD)/checks/floorplan_bad.log
	@echo "check_floorplan fails on the bad case as expected"
