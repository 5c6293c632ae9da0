PNR_THREADS ?= 4
PNR_CPUS ?= 4-7
PNR ?= taskset -c $(PNR_CPUS) laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
