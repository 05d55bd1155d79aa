# revision 3 against revision 2, unit by unit: every locked run of the top's
# bench on both, with the top's own units traced and compared by name

REV3_TRACE_DIR ?= build/rev3/trace
REV3_TRACE_RUN := env SIM_EXE=$(SIM_EXE) SIM_THREADS=1 $(abspath tools/trace_sim.sh)

.PHONY: rev3-trace
rev3-trace: $(REV3_SRC)/applied $(REV2_SRC)/applied
	python3 scripts/rev3_trace_compare.py --reference designs/sct_top_rev2.json --revised designs/sct_top_rev3.json \
		--held verif/trace/held_registers.txt --work $(REV3_TRACE_DIR) --simulate '$(REV3_TRACE_RUN)'
