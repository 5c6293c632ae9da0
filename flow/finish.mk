KLAYOUT ?= klayout
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# CLOCK TREE, ROUTING AND FILL
SLICE_ROUTE_INPUTS := $(SLICE_INPUTS) /opt/signoff/sdc.tcl
TOP_ROUTE_INPUTS := $(TOP_INPUTS) /opt/signoff/sdc.tcl

$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_ROUTE_INPUTS),7_cts,flow/common/cts.tcl,\
  $(SLICE_LAYOUT)/6_place.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_ROUTE_INPUTS),8_groute,flow/common/global_route.tcl,\
  $(SLICE_LAYOUT)/7_cts.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_ROUTE_INPUTS),9_route,flow/common/detail_route.tcl,\
  $(SLICE_LAYOUT)/8_groute.odb))
$(eval $(call stage,$(SLICE_LAYOUT),skb_slice,$(SLICE_SDC),$(SLICE_ROUTE_INPUTS),final,flow/common/finish.tcl,\
  $(SLICE_LAYOUT)/9_route.odb))

# The top's tree stage sets the delay in front of each slice's clock pin
# from the slice's insertion delay, which the slice's views step writes
SLICE_INSERTION := $(foreach corner,slow fast,$(SLICE_LAYOUT)/insertion_$(corner).txt)

$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_ROUTE_INPUTS),7_cts,flow/common/cts.tcl,\
  $(TOP_LAYOUT)/6_place.odb $(SLICE_INSERTION)))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_ROUTE_INPUTS),8_groute,flow/common/global_route.tcl,\
  $(TOP_LAYOUT)/7_cts.odb))
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_ROUTE_INPUTS),9_route,flow/common/detail_route.tcl,\
  $(TOP_LAYOUT)/8_groute.odb))

# The top's routed layout is timed on extracted wires and repaired before it
# is filled, so its final database comes from the ECO stage
$(eval $(call stage,$(TOP_LAYOUT),skb_top,$(TOP_SDC),$(TOP_ROUTE_INPUTS),final,flow/skb_top/eco.tcl,\
  $(TOP_LAYOUT)/9_route.odb))

# GDS
# The DEF is streamed with the cells' own layouts in place of their LEF
# views. The SRAM macros ship no layout and stay empty cells.
# $(call stream,layout folder,macro lefs,macro gds)
define stream
	$(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(CELL_LEFS) $(2))" \
	  -rd gds="$(abspath $(CELL_GDS) $(3))" -rd empty='fakeram.*' > $(1)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(1)/logs/stream.log; exit 1; }
endef

$(SLICE_LAYOUT)/final.gds.sha: flow/common/stream.py $(SLICE_LAYOUT)/final.odb $(CELL_GDS) $(CELL_LEFS) $(SLICE_LEFS) FORCE
	$(call stamp,)

$(SLICE_LAYOUT)/final.gds: $(SLICE_LAYOUT)/final.gds.sha
	$(call stream,$(SLICE_LAYOUT),$(SLICE_LEFS),)

$(TOP_LAYOUT)/final.gds.sha: flow/common/stream.py $(TOP_LAYOUT)/final.odb $(CELL_GDS) $(CELL_LEFS) $(TOP_LEFS) \
    $(SLICE_LAYOUT)/final.gds FORCE
	$(call stamp,)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.gds.sha
	$(call stream,$(TOP_LAYOUT),$(TOP_LEFS),$(SLICE_LAYOUT)/final.gds)

# SLICE VIEWS
# Each corner's Liberty is written in a session of its own, or every view
# would take the slow clock-to-output. The constraints lose their
# set_driving_cell lines, which would count the clock port's driver into
# every arc of the view.
VIEW_SDC_DIR := $(SLICE_LAYOUT)/views
VIEW_SDC := $(VIEW_SDC_DIR)/$(notdir $(SLICE_SDC))
TOP_VIEW_SDC_DIR := $(TOP_LAYOUT)/views
TOP_VIEW_SDC := $(TOP_VIEW_SDC_DIR)/$(notdir $(TOP_SDC))

define view_sdc
	@mkdir -p $(@D)
	{ echo "# Written by flow/finish.mk from $< without set_driving_cell"; \
	  grep -v '^ *set_driving_cell' $<; } > $@
endef

$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	$(view_sdc)

$(TOP_VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	$(view_sdc)

# A mode's file sources the shared one beside it
$(foreach mode,func shift,$(VIEW_SDC_DIR)/skb_slice_$(mode).sdc): $(VIEW_SDC_DIR)/skb_slice.sdc
$(foreach mode,func shift,$(TOP_VIEW_SDC_DIR)/skb_top_$(mode).sdc): $(TOP_VIEW_SDC_DIR)/skb_top.sdc

$(SLICE_LAYOUT)/skb_slice.lef.sha: flow/skb_slice/abstract.tcl $(SLICE_LAYOUT)/final.odb $(SLICE_ROUTE_INPUTS) FORCE
	$(call stamp,)

$(SLICE_LAYOUT)/skb_slice.lef: $(SLICE_LAYOUT)/skb_slice.lef.sha
	$(call run_layout,skb_slice,$(SLICE_SDC),flow/skb_slice/abstract.tcl,abstract)

$(SLICE_LAYOUT)/skb_slice_%.lib.sha: flow/skb_slice/liberty.tcl $(SLICE_LAYOUT)/final.odb $(VIEW_SDC) \
    $(SLICE_ROUTE_INPUTS) FORCE
	$(call stamp,$*)

.SECONDARY: $(foreach corner,slow typical fast,$(SLICE_LAYOUT)/skb_slice_$(corner).lib.sha)

$(SLICE_LAYOUT)/skb_slice_%.lib $(SLICE_LAYOUT)/insertion_%.txt: $(SLICE_LAYOUT)/skb_slice_%.lib.sha
	$(call run_layout,skb_slice,$(VIEW_SDC),flow/skb_slice/liberty.tcl,liberty_$*,VIEW_CORNER=$*)

# TOP VIEWS
$(TOP_LAYOUT)/skb_top.lef.sha: flow/skb_top/abstract.tcl $(TOP_LAYOUT)/final.odb $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,)

$(TOP_LAYOUT)/skb_top.lef: $(TOP_LAYOUT)/skb_top.lef.sha
	$(call run_layout,skb_top,$(TOP_SDC),flow/skb_top/abstract.tcl,abstract)

$(TOP_LAYOUT)/skb_top_%.lib.sha: flow/skb_top/liberty.tcl $(TOP_LAYOUT)/final.odb $(TOP_VIEW_SDC) \
    $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$*)

.SECONDARY: $(foreach corner,slow typical fast,$(TOP_LAYOUT)/skb_top_$(corner).lib.sha)

$(TOP_LAYOUT)/skb_top_%.lib: $(TOP_LAYOUT)/skb_top_%.lib.sha
	$(call run_layout,skb_top,$(TOP_VIEW_SDC),flow/skb_top/liberty.tcl,liberty_$*,VIEW_CORNER=$*)

# PARASITICS AT EACH CORNER
VIEW_CORNERS := slow typical fast
SLICE_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SLICE_LAYOUT)/final_$(corner).spef)
TOP_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP_LAYOUT)/final_$(corner).spef)

$(SLICE_LAYOUT)/spef.sha: flow/common/extract.tcl $(SLICE_LAYOUT)/final.odb $(SLICE_ROUTE_INPUTS) FORCE
	$(call stamp,$(VIEW_CORNERS))

$(SLICE_SPEFS) &: $(SLICE_LAYOUT)/spef.sha
	$(call run_layout,skb_slice,$(SLICE_SDC),flow/common/extract.tcl,extract,EXTRACT_CORNERS='$(VIEW_CORNERS)')

$(TOP_LAYOUT)/spef.sha: flow/common/extract.tcl $(TOP_LAYOUT)/final.odb $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$(VIEW_CORNERS))

$(TOP_SPEFS) &: $(TOP_LAYOUT)/spef.sha
	$(call run_layout,skb_top,$(TOP_SDC),flow/common/extract.tcl,extract,EXTRACT_CORNERS='$(VIEW_CORNERS)')

# BOUNDARY CONSTRAINTS
# Each mode's constraints evaluated on the routed layout and written out,
# so that the copy handed over sources nothing. The slice's are the ones
# its views are written from, without set_driving_cell.
$(SLICE_LAYOUT)/boundary/skb_slice_%.sdc: flow/common/boundary_sdc.tcl $(SLICE_SPEFS) \
    $(VIEW_SDC_DIR)/skb_slice_%.sdc $(SLICE_LAYOUT)/final.odb
	@mkdir -p $(@D)
	$(call run_layout,skb_slice,$(VIEW_SDC_DIR)/skb_slice_$*.sdc,flow/common/boundary_sdc.tcl,boundary_$*,BOUNDARY_SDC=$@)

$(TOP_LAYOUT)/boundary/skb_top_%.sdc: flow/common/boundary_sdc.tcl $(TOP_SPEFS) constraints/skb_top_%.sdc \
    constraints/skb_top.sdc $(TOP_LAYOUT)/final.odb
	@mkdir -p $(@D)
	$(call run_layout,skb_top,constraints/skb_top_$*.sdc,flow/common/boundary_sdc.tcl,boundary_$*,BOUNDARY_SDC=$@)

# PICTURES
$(SLICE_LAYOUT)/final.png: flow/common/image.tcl $(SLICE_LAYOUT)/final.odb
	$(call picture,$(SLICE_LAYOUT),$(SLICE_LAYOUT)/final.def,$(SLICE_LEFS),M3 M4)

$(TOP_LAYOUT)/final.png: flow/common/image.tcl $(TOP_LAYOUT)/final.odb
	$(call picture,$(TOP_LAYOUT),$(TOP_LAYOUT)/final.def,$(TOP_LEFS),M4 M6 M7)

# TARGETS
.PHONY: slice-cts slice-groute slice-route slice-final slice-gds slice-views slice-routed-picture \
  top-cts top-groute top-route top-final top-gds top-views top-routed-picture

slice-cts: $(SLICE_LAYOUT)/7_cts.odb
slice-groute: $(SLICE_LAYOUT)/8_groute.odb
slice-route: $(SLICE_LAYOUT)/9_route.odb
slice-final: $(SLICE_LAYOUT)/final.odb
slice-gds: $(SLICE_LAYOUT)/final.gds
slice-views: $(SLICE_VIEWS)
slice-routed-picture: $(SLICE_LAYOUT)/final.png
top-cts: $(TOP_LAYOUT)/7_cts.odb
top-groute: $(TOP_LAYOUT)/8_groute.odb
top-route: $(TOP_LAYOUT)/9_route.odb
top-final: $(TOP_LAYOUT)/final.odb
top-gds: $(TOP_LAYOUT)/final.gds
top-views: $(TOP_VIEWS)
top-routed-picture: $(TOP_LAYOUT)/final.png
