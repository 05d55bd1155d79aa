# workload power breakdown of the signed-off levels

POWER_DIR := build/power

# power by unit and class from sign-off's instance tables
POWER_PART_LEVEL ?= sct_partition_eco
POWER_TOP_LEVEL ?= sct_top_rev2
POWER_PART_SIGNOFF ?= build/signoff/$(POWER_PART_LEVEL)
POWER_TOP_SIGNOFF ?= build/signoff/$(POWER_TOP_LEVEL)
POWER_PART_RESULTS ?= build/$(POWER_PART_LEVEL)/results
POWER_TOP_RESULTS ?= build/$(POWER_TOP_LEVEL)/results

.PHONY: power-breakdown unit-activity unit-activity-monitor
power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(POWER_PART_SIGNOFF) --netlist $(POWER_PART_RESULTS)/6_final.v \
		--module $(PART) --level $(POWER_PART_LEVEL) \
		--table $(POWER_DIR)/$(POWER_PART_LEVEL).txt --json $(POWER_DIR)/$(POWER_PART_LEVEL).json
	python3 scripts/power_breakdown.py --signoff $(POWER_TOP_SIGNOFF) --netlist $(POWER_TOP_RESULTS)/6_final.v \
		--module $(TOP) --level $(POWER_TOP_LEVEL) --partition-signoff $(POWER_PART_SIGNOFF) \
		--table $(POWER_DIR)/$(POWER_TOP_LEVEL).txt --json $(POWER_DIR)/$(POWER_TOP_LEVEL).json

# unit activity over the workload on the released revision 2's RTL with its
# bench, with a monitor bound into the bench; the monitor is generated from
# synthesis's register records and committed
ACTIVITY_DIR := $(POWER_DIR)/activity
ACTIVITY_MONITOR := verif/power/unit_activity.sv
ACTIVITY_RTL_DIR ?= $(REV2_BASE_RTL_DIR)
ACTIVITY_BENCH ?= $(REV2_SRC)/tb/sct_tb.sv
ACTIVITY_CASES ?= $(REV2_SRC)/tests/cases
ACTIVITY_PART_REGISTERS ?= $(PART_DIR)/synth/$(PART).registers
ACTIVITY_TOP_REGISTERS ?= build/$(TOP)_rev2/synth/$(TOP).registers
ACTIVITY_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ACTIVITY_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

unit-activity-monitor:
	python3 scripts/unit_activity.py generate --rtl $(ACTIVITY_RTL_DIR) \
		--top-registers $(ACTIVITY_TOP_REGISTERS) --partition-registers $(ACTIVITY_PART_REGISTERS) \
		--busy $$(cat verif/power/busy.txt) --output $(ACTIVITY_MONITOR)

# one thread, so that it can run beside the others
unit-activity: $(REV2_SRC)/applied $(BASE_SRC)/applied
	@mkdir -p $(ACTIVITY_DIR)
	{ echo +define+FUNCTIONAL; \
	  for macro in $(SRAMS); do echo $(ACTIVITY_SRAM_MODELS)/$$macro.v; done; \
	  echo $(ACTIVITY_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo "-v $(ACTIVITY_CELL_MODELS)/sg13g2_udp.v"; echo "-v $(ACTIVITY_CELL_MODELS)/sg13g2_stdcell.v"; \
	  echo $(abspath $(ACTIVITY_RTL_DIR))/sct_pkg.sv; \
	  ls $(abspath $(ACTIVITY_RTL_DIR))/*.sv | grep -v /sct_pkg.sv; \
	  echo $(abspath $(ACTIVITY_BENCH)); echo $(abspath $(ACTIVITY_MONITOR)); } > $(ACTIVITY_DIR)/files.f
	cd $(ACTIVITY_DIR) && env SIM_EXE=$(SIM_EXE) SIM_THREADS=1 $(abspath tools/sim.sh) rtl files.f sct_tb \
		+test=workload +cases=$(abspath $(ACTIVITY_CASES))/ +period_ns=7.8125 > sim.log 2>&1
	python3 scripts/unit_activity.py report --log $(ACTIVITY_DIR)/sim.log --output $(ACTIVITY_DIR)/report.txt
