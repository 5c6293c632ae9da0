BUILD ?= build

# VARIANTS
# The full-rate derivative (16 lanes) has design files, sign-off
# configurations and an outline of its own, and builds in a folder of its
# own. Every target has a twin for it: make slice-gds-x16, make signoff-x16.
VARIANT ?=
SUFFIX := $(if $(VARIANT),_$(VARIANT))
SLICE_DESIGN := designs/skb_slice$(SUFFIX).json
TOP_DESIGN := designs/skb_top$(SUFFIX).json
SLICE_CONFIG := signoff/skb_slice$(SUFFIX).toml
TOP_CONFIG := signoff/skb_top$(SUFFIX).toml
ifneq ($(VARIANT),)
ifneq ($(words $(wildcard $(SLICE_DESIGN) $(TOP_DESIGN))),2)
$(error no design files for the variant $(VARIANT))
endif
endif

.DEFAULT_GOAL := synth

%-x16: FORCE
	$(MAKE) $* VARIANT=x16 BUILD=$(BUILD)/x16

include tools/tools.mk

# LIBRARIES
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SLICE_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib
MACRO_LIBS := $(SLICE_MACRO_LIBS) $(ASAP7_LIB_DIR)/fakeram_32x46.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# SOURCES
# The design files list the RTL once, in reading order, and its defines, for
# synthesis, simulation and sign-off alike
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))
SLICE_RTL := $(call design_list,$(SLICE_DESIGN),files)
TOP_RTL := $(call design_list,$(TOP_DESIGN),files)
SLICE_DEFINES := $(call design_list,$(SLICE_DESIGN),defines)
TOP_DEFINES := $(call design_list,$(TOP_DESIGN),defines)
SIM_DEFINES := $(TOP_DEFINES)

# Units kept as modules in synthesis, so that every cell of the netlist
# carries its unit's instance path. The register port stays flat because the
# constraints name registers inside it.
SLICE_UNITS := ingress compressor line_packer bank_control read_sequencer line_unpacker expander \
  requant_lanes egress slice_control
TOP_UNITS := stream_control lifetime_table descriptor_table segment_table eviction_search \
  prefetch_scheduler residency_control dma_link passthrough
instantiated = $(foreach unit,$(1),$(if $(shell grep -l -E '^\s*$(unit)\s+(#|u_)' $(2)),$(unit)))

SLICE := $(BUILD)/skb_slice
TOP := $(BUILD)/skb_top
CELLS := $(BUILD)/cells

# CONTENT STAMPS
# An expensive stage depends on a stamp that holds the hash of its inputs and
# settings. The stamp is rewritten only when that hash changes, so a new date
# on an unchanged file redoes nothing.
# $(call stamp,settings)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# CELL LIST
$(CELLS)/inputs.sha: scripts/cell_list.py $(CELL_LIBS) FORCE
	$(call stamp,)

$(CELLS)/dont_use.txt $(CELLS)/dont_use.tcl &: $(CELLS)/inputs.sha
	python3 scripts/cell_list.py --lib-dir $(ASAP7_LIB_DIR) --out $(CELLS)

# SYNTHESIS
$(SLICE)/inputs.sha: $(SLICE_RTL) $(SLICE_DESIGN) constraints/skb_slice_func.sdc constraints/skb_slice.sdc \
    tools/synth.tcl $(CELLS)/dont_use.tcl $(CELL_LIBS) $(SLICE_MACRO_LIBS) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(SLICE_DEFINES) $(SLICE_UNITS))

$(SLICE)/synth.v: $(SLICE)/inputs.sha
	$(call synthesize,skb_slice,$(SLICE),$(SLICE_RTL),constraints/skb_slice_func.sdc,$(SLICE_MACRO_LIBS),,\
	  $(SLICE_DEFINES),$(call instantiated,$(SLICE_UNITS),$(SLICE_RTL)))

$(TOP)/inputs.sha: $(TOP_RTL) $(TOP_DESIGN) constraints/skb_top_func.sdc constraints/skb_top.sdc tools/synth.tcl \
    $(CELLS)/dont_use.tcl $(CELL_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(TOP_DEFINES) $(TOP_UNITS))

# The slice is a black box here, synthesized and hardened at its own level.
$(TOP)/synth.v: $(TOP)/inputs.sha
	$(call synthesize,skb_top,$(TOP),$(TOP_RTL),constraints/skb_top_func.sdc,$(MACRO_LIBS),skb_slice,\
	  $(TOP_DEFINES),$(call instantiated,$(TOP_UNITS),$(TOP_RTL)))

# CELL CHECK
SLICE_NETLISTS ?= $(SLICE)/synth.v
TOP_NETLISTS ?= $(TOP)/synth.v

.PHONY: cells synth synth-slice synth-top check-cells check-cells-fails
cells: $(CELLS)/dont_use.txt
synth: synth-slice synth-top
synth-slice: $(SLICE)/synth.v
synth-top: $(TOP)/synth.v

check-cells: $(SLICE_NETLISTS) $(TOP_NETLISTS)
	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram_*' $(SLICE_NETLISTS)
	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram*' --macro skb_slice $(TOP_NETLISTS)

# Each bad case must fail the check itself, not stop it.
check-cells-fails:
	@for netlist in tests/cases/barred_cell.v tests/cases/slvt_share.v; do \
	  python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) $$netlist; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_cells passed or stopped on $$netlist (exit $$status)"; exit 1; fi; \
	done; echo "check_cells failed both bad cases, as it must"

# EQUIVALENCE
# A netlist of the layout flow: make equiv-slice NETLIST=... SCAN=1
NETLIST ?=
SCAN ?=

ifeq ($(SCAN),)
SLICE_REFERENCE := $(SLICE)/reference.v
TOP_REFERENCE := $(TOP)/reference.v
else
SLICE_REFERENCE := $(SLICE)/scan_reference/reference.v
TOP_REFERENCE := $(TOP)/scan_reference/reference.v

$(SLICE_REFERENCE): $(SLICE)/synth.v
	$(call reference_without,skb_slice,$(SLICE_RTL),$(SLICE_MACRO_LIBS),,$(SLICE_DEFINES),scan_out,$(@D))

$(TOP_REFERENCE): $(TOP)/synth.v
	$(call reference_without,skb_top,$(TOP_RTL),$(MACRO_LIBS),skb_slice,$(TOP_DEFINES),scan_out,$(@D))
endif

.PHONY: equiv-slice equiv-top
equiv-slice: $(SLICE)/synth.v $(SLICE_REFERENCE)
	$(call prove_equal,skb_slice,$(SLICE_REFERENCE),$(SLICE)/stages,$(or $(NETLIST),$(SLICE)/synth.v),clk,\
	  $(if $(SCAN),scan_en),$(if $(SCAN),scan_out),$(SLICE)/equiv)

equiv-top: $(TOP)/synth.v $(TOP_REFERENCE)
	$(call prove_equal,skb_top,$(TOP_REFERENCE),$(TOP)/stages,$(or $(NETLIST),$(TOP)/synth.v),clk reg_clk,\
	  $(if $(SCAN),scan_en),$(if $(SCAN),scan_out),$(TOP)/equiv)

# SIGN-OFF
.PHONY: validate bench early early-slice early-top
validate:
	signoff validate $(SLICE_CONFIG)
	signoff validate $(TOP_CONFIG)

bench:
	signoff run $(TOP_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/skb_top.bench

early: early-slice early-top
early-slice: $(SLICE)/synth.v
	signoff run $(SLICE_CONFIG) -D build=$(BUILD) --early $(SLICE)/synth.v --out $(BUILD)/signoff/skb_slice.early
early-top: $(TOP)/synth.v
	signoff run $(TOP_CONFIG) -D build=$(BUILD) --early $(TOP)/synth.v --out $(BUILD)/signoff/skb_top.early

# PROTOCOL MODEL
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model/murphi/model.mk is missing" >&2; exit 1
endif

# LAYOUT
include flow/layout.mk
include tests/tests.mk

# CONTINUOUS INTEGRATION
# Each step is a target of its own, so that .ci/run counts passes and fails.
SLICE_PLACED := $(SLICE)/layout/6_place
SCAN_SLICE_PLACED_NETLIST := $(BUILD)/scan/skb_slice/netlist.v

.PHONY: ci-model ci-unit ci-bench ci-slice-place ci-slice-cells ci-slice-equiv ci-early-slice ci-early-top
ci-model:
	python3 -m pytest tests/model -q

ci-unit: slice-traffic-fails
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_refetch.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_arithmetic.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_queue_overflow.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_head_spill.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_tensor_change.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_slice_traffic.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_residency_race.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_refetch_room.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_read_ends.sh
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_reset_meet.sh

# The slice bench under concurrent traffic must fail on each of its bad inputs
.PHONY: slice-traffic-fails
slice-traffic-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_slice_traffic.sh fails

CI_CORES ?= $(shell nproc)

ci-bench:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage$(CI_MUTANTS) -j $(CI_CORES) --out $(BUILD)/signoff/skb_top.ci
	signoff run $(SLICE_CONFIG) --only lock,design -j 4 --out $(BUILD)/signoff/skb_slice.ci

ci-slice-place: check-floorplan-slice

ci-slice-cells: $(SCAN_SLICE_PLACED_NETLIST)
	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram_*' $(SLICE)/synth.v $(SCAN_SLICE_PLACED_NETLIST)

ci-slice-equiv: $(SCAN_SLICE_PLACED_NETLIST)
	$(MAKE) equiv-slice SCAN=1 NETLIST=$(abspath $(SCAN_SLICE_PLACED_NETLIST))

ci-early-slice: $(SLICE_PLACED).odb
	signoff run $(SLICE_CONFIG) -D build=$(BUILD) --early $(SLICE_PLACED).def --out $(BUILD)/signoff/skb_slice.early

ci-early-top: $(TOP)/synth.v
	signoff run $(TOP_CONFIG) -D build=$(BUILD) --early $(TOP)/synth.v --out $(BUILD)/signoff/skb_top.early

# PICTURES
# The pictures in runs/pictures are made from the build by this target and
# reduced to 64 colours to keep them small.
PICTURES := $(foreach name,skb_slice_placed skb_slice_routed skb_top_placed skb_top_routed,\
  runs/pictures/$(name)$(SUFFIX).png)

.PHONY: pictures
pictures: $(PICTURES)

runs/pictures/skb_slice_placed$(SUFFIX).png: $(SLICE_LAYOUT)/skb_slice.png
runs/pictures/skb_slice_routed$(SUFFIX).png: $(SLICE_LAYOUT)/final.png
runs/pictures/skb_top_placed$(SUFFIX).png: $(TOP_LAYOUT)/skb_top.png
runs/pictures/skb_top_routed$(SUFFIX).png: $(TOP_LAYOUT)/final.png
$(PICTURES):
	@mkdir -p $(@D)
	convert $< -resize 50% -colors 64 $@

# HAND-OFF
# The views that chip integration takes, from the same builds as sign-off:
# the 8-lane block at the top of the folder and the derivative in x16/.
# The manifest names the run of each level, which make cannot know.
HANDOFF := $(BUILD)/handoff
SLICE_RUN ?= slice-route-8
TOP_RUN ?= top-route-12
X16_SLICE_RUN ?= slice-x16-route-4
X16_TOP_RUN ?= top-x16-route-4
MODES := func shift
HANDOFF_SDC := $(foreach mode,$(MODES),$(SLICE_LAYOUT)/boundary/skb_slice_$(mode).sdc $(TOP_LAYOUT)/boundary/skb_top_$(mode).sdc)
VIEWS_OUT ?= $(HANDOFF)

.PHONY: handoff handoff-views
handoff: $(CELLS)/dont_use.txt
	@test -z '$(VARIANT)' || { echo "make handoff gives both configurations: run it without a variant"; exit 1; }
	@test -n '$(X16_SLICE_RUN)' -a -n '$(X16_TOP_RUN)' \
	  || { echo "name the runs of the 16-lane views: X16_SLICE_RUN=... X16_TOP_RUN=..."; exit 1; }
	rm -rf $(HANDOFF)
	$(MAKE) handoff-views VIEWS_OUT=$(abspath $(HANDOFF))
	$(MAKE) handoff-views-x16 VIEWS_OUT=$(abspath $(HANDOFF))/x16
	cp flow/handoff.rst $(HANDOFF)/README.rst
	cp scripts/cell_list.py scripts/check_cells.py $(CELLS)/dont_use.txt $(HANDOFF)/cells/
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run skb_slice=$(SLICE_RUN) --run skb_top=$(TOP_RUN) \
	  --run x16/skb_slice=$(X16_SLICE_RUN) --run x16/skb_top=$(X16_TOP_RUN)
	@echo "hand-off views in $(HANDOFF)"

# The views of one configuration, with the cell check of its netlists
handoff-views: top-gds top-views slice-gds slice-views $(SLICE_SPEFS) $(TOP_SPEFS) $(HANDOFF_SDC)
	mkdir -p $(VIEWS_OUT)/skb_top $(VIEWS_OUT)/skb_slice $(VIEWS_OUT)/cells
	for level in skb_top skb_slice; do \
	  layout=$(BUILD)/$$level/layout; \
	  cp $$layout/final.gds $(VIEWS_OUT)/$$level/$$level.gds; \
	  cp $$layout/final.v $(VIEWS_OUT)/$$level/$$level.v; \
	  cp $$layout/$$level.lef $(VIEWS_OUT)/$$level/; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $$layout/$${level}_$$corner.lib $(VIEWS_OUT)/$$level/; \
	    cp $$layout/final_$$corner.spef $(VIEWS_OUT)/$$level/$${level}_$$corner.spef; \
	  done; \
	  cp $(foreach mode,$(MODES),$$layout/boundary/$${level}_$(mode).sdc) $(VIEWS_OUT)/$$level/; \
	  cp $$layout/chains.tsv $(VIEWS_OUT)/$$level/$${level}_chains.tsv; \
	done

# The copies must stand alone, so no path of this machine may remain
	if grep -n -E '/(opt|work|var|root)/' $(VIEWS_OUT)/*/*.sdc; then \
	  echo "hand-off constraints name paths of this machine"; exit 1; fi

	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram_*' \
	  --summary $(VIEWS_OUT)/cells/check_slice.txt $(VIEWS_OUT)/skb_slice/skb_slice.v
	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram*' --macro skb_slice \
	  --summary $(VIEWS_OUT)/cells/check_top.txt $(VIEWS_OUT)/skb_top/skb_top.v

# SIZE BY UNIT
# Cells and flops of each unit in the synthesized and the routed netlist
.PHONY: unit-size
unit-size:
	python3 scripts/unit_size.py --synth $(SLICE)/synth.v --routed $(SLICE_LAYOUT)/final.v --split u_read \
	  --macro 'fakeram.*'
	python3 scripts/unit_size.py --synth $(TOP)/synth.v --routed $(TOP_LAYOUT)/final.v --split u_residency_control \
	  --macro 'fakeram.*' --macro skb_slice

# FULL SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on each, the slice
# first, and then the project's own checks on the routed netlists.
ROUTED_NETLISTS := $(SLICE_LAYOUT)/final.v $(TOP_LAYOUT)/final.v

.PHONY: signoff signoff-slice signoff-top own-checks
signoff: signoff-slice signoff-top own-checks

# SIGNOFF_FLAGS takes --record, which writes the figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 4

signoff-slice: slice-gds slice-views
	signoff run $(SLICE_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/skb_slice

signoff-top: top-gds signoff-slice
	signoff run $(TOP_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/skb_top

# RELEASE
# The release bars at each level, with the figures compared against the
# record in runs/signoff.csv, which a run of make signoff wrote
.PHONY: release
release: slice-gds slice-views top-gds
	signoff run $(SLICE_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/skb_slice.release
	signoff run $(TOP_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/skb_top.release

own-checks: top-gds slice-gds
	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram_*' $(SLICE)/synth.v $(SLICE_LAYOUT)/final.v
	python3 scripts/check_cells.py --lib-dir $(ASAP7_LIB_DIR) --macro 'fakeram*' --macro skb_slice $(TOP)/synth.v $(TOP_LAYOUT)/final.v
	$(MAKE) check-floorplan-routed check-slice-feed scan-shift xcheck ci-unit flat-timing

# The slice's IR check is fed where the top's M8 straps cross its M5 straps:
# its table in the slice's configuration must match the routed top
.PHONY: check-slice-feed check-slice-feed-fails
check-slice-feed: $(TOP_LAYOUT)/final.odb $(SLICE_LAYOUT)/skb_slice.lef
	python3 scripts/slice_feed.py --def $(TOP_LAYOUT)/final.def --lef $(SLICE_LAYOUT)/skb_slice.lef --check $(SLICE_CONFIG)

# A table with one feed point moved must fail
check-slice-feed-fails: $(TOP_LAYOUT)/final.odb $(SLICE_LAYOUT)/skb_slice.lef
	@mkdir -p $(BUILD)/checks
	sed '0,/\["M5", \([0-9.]*\), \([0-9.]*\)\]/s//["M5", \1, 0.5]/' $(SLICE_CONFIG) > $(BUILD)/checks/moved_feed.toml
	! python3 scripts/slice_feed.py --def $(TOP_LAYOUT)/final.def --lef $(SLICE_LAYOUT)/skb_slice.lef --check $(BUILD)/checks/moved_feed.toml

# The floorplan check again, on the routed layouts with fill left out
.PHONY: check-floorplan-routed
check-floorplan-routed: $(SLICE_LAYOUT)/final.odb $(TOP_LAYOUT)/final.odb
	$(FLOORPLAN_CHECK) --stage final --slice $(SLICE_LAYOUT) --top $(TOP_LAYOUT)

# FLAT TIMING
# The top's routed netlist with the four slices' routed netlists and
# parasitics, at the slow and the fast corner in both modes, each in a
# session of its own.
FLAT := $(BUILD)/flat_timing

.PHONY: flat-timing
flat-timing: $(SLICE_LAYOUT)/final.odb $(TOP_LAYOUT)/final.odb
	@mkdir -p $(FLAT)
	status=0; for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; rm -f $(FLAT)/$${mode}_$$corner.txt; \
	  env MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) TOP_LAYOUT=$(TOP_LAYOUT) SLICE_LAYOUT=$(SLICE_LAYOUT) \
	    REPORT=$(FLAT)/$${mode}_$$corner sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  cat $(FLAT)/$${mode}_$$corner.txt 2>/dev/null || tail -n 5 $(FLAT)/$${mode}_$$corner.log; \
	done; exit $$status
