# simulator of the project's own scan and reset checks

SIM_EXE ?= /usr/local/bin/poppy
SIM_THREADS ?= 2
SIM_RUN := env SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) $(abspath tools/sim.sh)
