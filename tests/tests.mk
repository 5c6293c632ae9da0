include tools/sim.mk

.PHONY: xcheck xcheck-fails scan-shift scan-shift-slice scan-shift-top scan-shift-fails

# CELL MODELS
# The kit models only the R flavor. The L and SL cells have the same
# functions, so their models are renamed copies in the build folder.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
SIM_CELLS := $(BUILD)/sim/cells
MACRO_MODELS := $(sort $(wildcard tb/models/fakeram*.sv))

$(SIM_CELLS)/cells.f: $(CELL_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) > $@.new
	for flavor in L SL; do \
	  for model in $(CELL_MODELS); do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavor.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $$copy || exit 1; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

# FOUR-STATE CHECK AFTER RESET
# Runs the RTL, or with XCHECK_NETLISTS the synthesized netlists of skb_top
# and skb_slice, from an all-unknown start.
XCHECK := $(BUILD)/xcheck
XCHECK_NETLISTS ?=
XCHECK_RTL := rtl/common/skb_sizes.sv $(filter-out rtl/common/skb_sizes.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard tb/models/*.sv))
XCHECK_SOURCES := $(if $(XCHECK_NETLISTS),$(MACRO_MODELS) $(XCHECK_NETLISTS),$(XCHECK_RTL)) tests/xcheck/xcheck_tb.sv
XCHECK_SIMULATE := $(if $(XCHECK_NETLISTS),simulate_netlist,simulate_rtl)

$(XCHECK)/files.f: $(XCHECK_SOURCES) $(if $(XCHECK_NETLISTS),$(SIM_CELLS)/cells.f) FORCE
	@mkdir -p $(@D)
	{ $(if $(XCHECK_NETLISTS),cat $(SIM_CELLS)/cells.f;) printf '%s\n' $(abspath $(XCHECK_SOURCES)); } > $@

xcheck: $(XCHECK)/files.f
	$(call $(XCHECK_SIMULATE),$<,xcheck_tb,,$(XCHECK)/xcheck.log); status=$$?; \
	grep '^xcheck' $(XCHECK)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^xcheck PASSED' $(XCHECK)/xcheck.log; then \
	  echo "xcheck failed (exit $$status), see $(XCHECK)/xcheck.log"; exit 1; \
	fi

# Without a reset the sum valid flag must be unknown in the first cycle
# checked, where a reset design has it low.
xcheck-fails: $(XCHECK)/files.f
	$(call $(XCHECK_SIMULATE),$<,xcheck_tb,+skip_reset,$(XCHECK)/skip_reset.log); status=$$?; \
	grep '^xcheck' $(XCHECK)/skip_reset.log | head -5; \
	if [ $$status -eq 0 ] || ! grep -q '^xcheck: sum_valid is unknown .*, release$$' $(XCHECK)/skip_reset.log \
	    || ! grep -q '^xcheck FAILED' $(XCHECK)/skip_reset.log; then \
	  echo "xcheck did not fail without a reset (exit $$status), see $(XCHECK)/skip_reset.log"; exit 1; \
	fi; \
	echo "xcheck fails without a reset, as it must"

# SCAN SHIFT
# Netlists are written from the placed databases, where the chains are
# stitched. Slice k's chain i is the top's chain 20 + 20k + i.
SCAN_DIR := $(BUILD)/scan
SCAN_MARGIN ?= 64
SCAN_SLICE_LAYOUT ?= $(BUILD)/skb_slice/layout
SCAN_TOP_LAYOUT ?= $(BUILD)/skb_top/layout
SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/skb_slice/netlist.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/skb_top/netlist.v
SCAN_SLICE_CHAINS ?= $(SCAN_SLICE_LAYOUT)/chains.tsv
SCAN_TOP_CHAINS ?= $(SCAN_TOP_LAYOUT)/chains.tsv
SCAN_SLICE_OFFSETS ?= 20 40 60 80
SCAN_BENCH := python3 tests/scan/scan_bench.py --margin $(SCAN_MARGIN)

$(SCAN_DIR)/skb_slice/netlist.v: $(SCAN_SLICE_LAYOUT)/6_place.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	env DATABASE=$< NETLIST=$@ $(PNR) tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(SCAN_DIR)/skb_top/netlist.v: $(SCAN_TOP_LAYOUT)/6_place.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	env DATABASE=$< NETLIST=$@ $(PNR) tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

# $(call shift_chains,folder,top,netlists,chain lists)
define shift_chains
	@mkdir -p $(1)
	$(SCAN_BENCH) --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
	  $(foreach list,$(4),--chains $(list)) --out $(1)/bench.sv
	{ cat $(SIM_CELLS)/cells.f; printf '%s\n' $(abspath $(MACRO_MODELS) $(3) $(1)/bench.sv); } > $(1)/files.f
	$(call simulate_netlist,$(1)/files.f,scan_shift_tb,,$(1)/shift.log); echo $$? > $(1)/status
	grep -e '^scan shift' -e 'mismatch at' $(1)/shift.log | head -20
endef

scan_passed = { test "$$(cat $(1)/status)" -eq 0 && grep -q '^scan shift PASSED' $(1)/shift.log; }

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SIM_CELLS)/cells.f
	$(call shift_chains,$(SCAN_DIR)/skb_slice,skb_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_CHAINS))
	@$(call scan_passed,$(SCAN_DIR)/skb_slice) || { echo "scan shift of skb_slice failed, see $(SCAN_DIR)/skb_slice"; exit 1; }

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS) $(SIM_CELLS)/cells.f
	$(call shift_chains,$(SCAN_DIR)/skb_top,skb_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),\
	  $(SCAN_TOP_CHAINS) $(foreach offset,$(SCAN_SLICE_OFFSETS),$(SCAN_SLICE_CHAINS):$(offset)))
	@$(call scan_passed,$(SCAN_DIR)/skb_top) || { echo "scan shift of skb_top failed, see $(SCAN_DIR)/skb_top"; exit 1; }

# Two bad chain lists of the slice: the first chain one flop longer than
# stitched, which the simulation must catch, and the last chain left out,
# which the bench generator must refuse.
scan-shift-fails: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SIM_CELLS)/cells.f
	@mkdir -p $(SCAN_DIR)/bad_length $(SCAN_DIR)/missing_chain
	awk -F '\t' -v OFS='\t' 'NR == 2 { $$3 = $$3 + 1 } { print }' $(SCAN_SLICE_CHAINS) > $(SCAN_DIR)/bad_length/chains.tsv
	$(call shift_chains,$(SCAN_DIR)/bad_length,skb_slice,$(SCAN_SLICE_NETLIST),$(SCAN_DIR)/bad_length/chains.tsv)
	@! $(call scan_passed,$(SCAN_DIR)/bad_length) || { echo "scan shift passed a chain list with a wrong length"; exit 1; }
	grep -q '^scan: chain 0 mismatch at shift' $(SCAN_DIR)/bad_length/shift.log
	sed '$$d' $(SCAN_SLICE_CHAINS) > $(SCAN_DIR)/missing_chain/chains.tsv
	if $(SCAN_BENCH) --top skb_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_DIR)/missing_chain/chains.tsv \
	    --out $(SCAN_DIR)/missing_chain/bench.sv > $(SCAN_DIR)/missing_chain/bench.log 2>&1; then \
	  echo "the bench generator took a chain list with a chain missing"; exit 1; \
	fi
	grep 'is in no chain list' $(SCAN_DIR)/missing_chain/bench.log
	@echo "scan shift fails on both bad chain lists, as it must"

# RESUME AFTER A HEAD SPILL
# A copy of the RTL that frees a spilled segment one cycle early must fail
# the unit bench's check of the 10 cycles to enc_ready, in the cases with a
# decoder read running too.
.PHONY: head-spill-fails
head-spill-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_head_spill.sh fails

# Every wait judged against 10 cycles, the listed miss included: fails until
# the first write into a new segment can no longer lose its bank to a read
.PHONY: head-spill-strict
head-spill-strict:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_head_spill.sh strict

# TENSOR CHANGE
# Copies of the RTL whose look-ahead never starts, or whose search takes a
# tag in any state, must fail the unit bench's check that the next tensor's
# first beat is taken one cycle after its offer.
.PHONY: tensor-change-fails
tensor-change-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_tensor_change.sh fails

# SURVIVING MUTANTS OF THE TOP
# Copies of the RTL with the top's mutants that outlived the top-level
# testbench, each built at 8 and at 16 lanes, must fail the unit benches:
# the look-ahead's search taking any state or never asking for its
# descriptor, the decoder input gate of group 2 held open, and the LINK
# step's compare with bit 4 of the closed count inverted. The mutant of the
# settle count is left out, because from reset it counts 2, 3, 0 where the
# RTL counts 2, 1, 0, and only a count of zero is read.
.PHONY: survivors-top-fails
survivors-top-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_tensor_change.sh survivors
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_head_spill.sh survivors

# DEFECTS OF RELEASE 1.2
# Each bench must fail on the RTL of release 1.2, taken from git: a segment
# in two chains after a head spill and a victim claimed during a prefetch,
# the next tensor's sums after extra or missing decoder beats, and register
# reads, acknowledges and receive credits around rst_n.
.PHONY: residency-race-fails read-ends-fails reset-meet-fails
residency-race-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_residency_race.sh fails

read-ends-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_read_ends.sh fails

reset-meet-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_reset_meet.sh fails

# NEEDLESS EVICTION DURING A DEMAND REFETCH
# A demand refetch that streams while small tensors are written into a
# nearly empty store must evict nothing. The RTL of 7b9acac, taken from
# git, spills RESIDENT tags then at both lane counts.
.PHONY: refetch-room refetch-room-fails
refetch-room:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_refetch_room.sh

refetch-room-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_refetch_room.sh fails

# PROOFS OF THE REVIEW FINDINGS
# The findings M1 to M3 are proved on the RTL of the freeze, taken from git,
# and the assertions that replaced their dead logic on the RTL as it is.
.PHONY: formal formal-fails
formal:
	tests/formal/run.sh proofs $(abspath $(BUILD))/formal

formal-fails:
	tests/formal/run.sh fails $(abspath $(BUILD))/formal_fails

# SURVIVING MUTANTS OF THE SLICE
# Copies of the RTL with one change each, which the top-level testbench
# passed, must fail a unit bench with the message of the check that
# catches them. A copy that leaves place 1 of the unpacker window
# unclocked when a pad enters it is not among them, because no group ever
# reads a pad and the window's other places and controls are unchanged.
.PHONY: survivors-slice-fails
survivors-slice-fails:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_refetch.sh survivors
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run_slice_traffic.sh survivors
