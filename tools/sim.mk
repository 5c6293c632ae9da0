POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 1800
SIM_DEFINES ?=
SIM_DEFINE_FLAGS = $(foreach define,$(SIM_DEFINES),-D $(define))

# $(call simulate_rtl,file list,top,plusargs,log)
simulate_rtl = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  $(SIM_DEFINE_FLAGS) -f $(1) --top $(2) $(3) > $(4) 2>&1

# Netlists run on the kit's cell models with their specify blocks off. No
# delays are annotated, so the run is zero-delay from an all-X start.
# $(call simulate_netlist,file list,top,plusargs,log)
simulate_netlist = timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed $(SIM_SEED) $(SIM_DEFINE_FLAGS) -f $(1) --top $(2) $(3) > $(4) 2>&1
