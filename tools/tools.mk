SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 8-11
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_LATE_DERATE ?= 1.10
EQCHECK_WALL ?= 1800

GATESYN ?= taskset -c $(SYNTH_CPUS) gatesyn
EQCHECK ?= taskset -c $(SYNTH_CPUS) eqcheck
POPPY ?= poppy

# Part of every synthesis stamp, so a new tool build redoes synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null) effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE) late_derate=$(SYNTH_LATE_DERATE)

# SYNTHESIS
# $(call synthesize,top,folder,sources,sdc,macro libraries,black boxes,defines,kept modules)
define synthesize
@echo "synthesis of $(1) in $(2)"
@mkdir -p $(2)
@rm -rf $(2)/stages
@env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_LIBS='$(CELL_LIBS)' SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_DEFINES='$(7)' \
  SYNTH_KEEP_MODULES='$(8)' SYNTH_DONT_USE='$(CELLS)/dont_use.tcl' SYNTH_THREADS='$(SYNTH_THREADS)' \
  SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_LATE_DERATE='$(SYNTH_LATE_DERATE)' \
  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { grep -e ERROR -e Error $(2)/synth.log | head -20; exit 1; }
@{ grep -h -e '^cells' -e '^registers' -e '^area' $(2)/results.txt; \
  grep -h -e 'FLOW-04[0-6]' $(2)/synth.log; } > $(2)/summary.txt
@cat $(2)/summary.txt
endef

# EQUIVALENCE
# A netlist with scan chains is compared without its scan outputs, which the
# RTL ties low, so the reference is written again without them.
# $(call reference_without,top,sources,macro libraries,black boxes,defines,removed outputs,folder)
define reference_without
mkdir -p $(7)
$(GATESYN) ref --top $(1) $(foreach lib,$(CELL_LIBS) $(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
  $(foreach define,$(5),-D $(define)) $(foreach output,$(6),--remove-port $(output)) \
  --findings $(7)/reference.found -o $(7)/reference.v $(2) > $(7)/reference.log 2>&1 \
  || { tail -20 $(7)/reference.log; exit 1; }
endef

# $(call prove_equal,top,reference,stages,netlist,clocks,held inputs,dropped outputs,job folder)
define prove_equal
python3 tools/eqcheck_job.py --top $(1) --reference $(2) --hints $(3) \
  --netlist $(4) $(foreach clock,$(5),--clock $(clock)) $(foreach input,$(6),--hold $(input)) \
  $(foreach output,$(7),--drop-output $(output)) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  --threads $(SYNTH_THREADS) --wall $(EQCHECK_WALL) --out $(8)
cd -P $(8) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h Verdict run.log; exit $$status
endef
