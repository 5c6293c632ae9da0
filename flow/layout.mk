include tools/pnr.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DONT_USE ?= $(BUILD)/cells/dont_use.txt
SLICE_SDC ?= constraints/skb_slice_func.sdc
TOP_SDC ?= constraints/skb_top_func.sdc

SLICE_LAYOUT ?= $(BUILD)/skb_slice/layout
TOP_LAYOUT := $(BUILD)/skb_top/layout
SLICE_VIEWS := $(SLICE_LAYOUT)/skb_slice.lef $(foreach corner,slow typical fast,$(SLICE_LAYOUT)/skb_slice_$(corner).lib)
TOP_VIEWS := $(TOP_LAYOUT)/skb_top.lef $(foreach corner,slow typical fast,$(TOP_LAYOUT)/skb_top_$(corner).lib)
LAYOUT_LIBRARY := $(foreach file,setup checks pins scan_stitch clock reports,flow/common/$(file).tcl)
TOP_LEFS := $(SLICE_LAYOUT)/skb_slice.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SLICE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Every layout stage reads the constraints, the don't-use list, the
# settings of its level and the layout library, and the top's the slice's
# views
SLICE_INPUTS := $(SLICE_SDC) constraints/skb_slice.sdc $(DONT_USE) flow/skb_slice/settings.tcl $(LAYOUT_LIBRARY)
TOP_INPUTS := $(TOP_SDC) constraints/skb_top.sdc $(DONT_USE) flow/skb_top/settings.tcl $(LAYOUT_LIBRARY) $(SLICE_VIEWS) \
  $(PNR_HOOKS)

layout_environment = env FLOW_DIR=flow DESIGN=$(1) VARIANT=$(VARIANT) RESULTS=$(BUILD)/$(1)/layout \
  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(2) DONT_USE=$(DONT_USE) SLICE_LAYOUT=$(SLICE_LAYOUT) \
  PNR_HOOKS=$(PNR_HOOKS)

# run_layout design,sdc,script,log[,more environment]
define run_layout
	@mkdir -p $(BUILD)/$(1)/layout/logs
	$(call layout_environment,$(1),$(2)) $(5) $(PNR) $(3) > $(BUILD)/$(1)/layout/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/layout/logs/$(4).log; exit 1; }
endef

# STAGES
# A stage runs again only when the content of its inputs changes: the
# database before it, its script, the constraints and the settings. A stage
# that writes the same database as before stops the run there.
# $(call stage,layout folder,design,sdc,inputs,stage,script,other inputs)
define stage
$(1)/$(5).sha: $(6) $(7) $(4) FORCE
	$$(call stamp,$(VARIANT))

$(1)/$(5).odb: $(1)/$(5).sha
	$$(call run_layout,$(2),$(3),$(6),$(5))
endef

# SLICE
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_INPUTS),1_floorplan,flow/skb_slice/floorplan.tcl,\
  $(BUILD)/skb_slice/synth.v))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_INPUTS),2_macros,flow/skb_slice/macros.tcl,\
  $(SLICE_LAYOUT)/1_floorplan.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_INPUTS),3_pins,flow/skb_slice/pins.tcl,\
  $(SLICE_LAYOUT)/2_macros.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_INPUTS),4_grid,flow/skb_slice/grid.tcl,\
  $(SLICE_LAYOUT)/3_pins.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_INPUTS),5_scan,flow/common/scan_swap.tcl,\
  $(SLICE_LAYOUT)/4_grid.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_INPUTS),6_place,flow/skb_slice/place.tcl,\
  $(SLICE_LAYOUT)/5_scan.odb))

# TOP
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_INPUTS),1_floorplan,flow/skb_top/floorplan.tcl,\
  $(BUILD)/skb_top/synth.v))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_INPUTS),2_macros,flow/skb_top/macros.tcl,\
  $(TOP_LAYOUT)/1_floorplan.odb))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_INPUTS),3_pins,flow/skb_top/pins.tcl,\
  $(TOP_LAYOUT)/2_macros.odb))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_INPUTS),4_grid,flow/skb_top/grid.tcl,\
  $(TOP_LAYOUT)/3_pins.odb))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_INPUTS),5_scan,flow/common/scan_swap.tcl,\
  $(TOP_LAYOUT)/4_grid.odb))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_INPUTS),6_place,flow/skb_top/place.tcl,\
  $(TOP_LAYOUT)/5_scan.odb flow/skb_top/crossing.tcl flow/skb_top/repeaters.tcl \
  flow/skb_top/fences.tcl))

# PICTURES
# OpenROAD cannot read the layout tool's database, so pictures are drawn
# from the DEF.
define picture
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(2) BLOCK_LEFS="$(3)" IMAGE_LAYERS="$(4)" IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(1)/logs/picture_$(notdir $(basename $@)).log 2>&1 \
	  || { tail -n 30 $(1)/logs/picture_$(notdir $(basename $@)).log; exit 1; }
endef

$(SLICE_LAYOUT)/skb_slice.png: flow/common/image.tcl $(SLICE_LAYOUT)/6_place.odb
	$(call picture,$(SLICE_LAYOUT),$(SLICE_LAYOUT)/6_place.def,$(SLICE_LEFS),M4 M5)

$(TOP_LAYOUT)/skb_top.png: flow/common/image.tcl $(TOP_LAYOUT)/6_place.odb
	$(call picture,$(TOP_LAYOUT),$(TOP_LAYOUT)/6_place.def,$(TOP_LEFS),M4 M9)

# TARGETS
.PHONY: slice-floorplan slice-macros slice-pins slice-grid slice-scan slice-place slice-picture \
  top-floorplan top-macros top-pins top-grid top-scan top-place top-picture layout \
  check-floorplan check-floorplan-slice check-floorplan-fails

slice-floorplan: $(SLICE_LAYOUT)/1_floorplan.odb
slice-macros: $(SLICE_LAYOUT)/2_macros.odb
slice-pins: $(SLICE_LAYOUT)/3_pins.odb
slice-grid: $(SLICE_LAYOUT)/4_grid.odb
slice-scan: $(SLICE_LAYOUT)/5_scan.odb
slice-place: $(SLICE_LAYOUT)/6_place.odb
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
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --flow flow --platform $(PLATFORM_DIR) --variant '$(VARIANT)'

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

include flow/finish.mk
