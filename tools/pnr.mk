PNR_THREADS ?= 4
PNR_CPUS ?= 4-7
PNR ?= taskset -c $(PNR_CPUS) laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)

# Settings of the layout tool's own, which the flow's scripts do not name
PNR_HOOKS ?= tools/pnr_hooks.tcl
