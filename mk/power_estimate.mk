# workload power of a level at one stage of the flow

# The locked bench runs the workload on the stage's netlist, and the timer
# reports the stage's power at the typical corner from that activity, so that
# a change can be judged at placement or after the tree, before routing. A partition
# has no workload of its own: the top's bench runs with every partition
# replaced by the stage's netlist, and the named copy (u_part0) is counted,
# as sign-off counts it. A top's partitions run as their routed netlists and
# count with the power of their own estimate.
#
#   make power-estimate LEVEL_DIR=build/sct_partition_rev3 STAGE=4_cts DESIGN=sct_partition_rev3
#   make power-estimate LEVEL_DIR=build/sct_top_rev3 STAGE=4_cts DESIGN=sct_top_rev3 \
#     POWER_PART_DIR=build/sct_partition_rev3 POWER_PART_RUN=build/power_estimate/sct_partition_rev3_6_final

LEVEL_DIR ?= build/$(PART)_rev3
STAGE ?= 4_cts
DESIGN ?= $(notdir $(LEVEL_DIR))
POWER_ESTIMATE_DIR := build/power_estimate
POWER_RUN ?= $(POWER_ESTIMATE_DIR)/$(notdir $(LEVEL_DIR))_$(STAGE)
POWER_THREADS ?= 2

# the typical corner's views, and the scaled rules of the kit update, which
# revision 3 and the kit-update levels are extracted with
POWER_LIBERTY = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_MACRO_LIBS)
POWER_RULES ?= $(KIT_UPDATE_DIR)/rcx_patterns.nom.rules

# The timer takes an SRAM whose read data has a clocked arc for a register,
# and gives the read data and every pin on its nets a register's activity in
# place of the workload's; the arc is made combinational for power alone.
POWER_LIB_DIR := $(POWER_ESTIMATE_DIR)/lib
POWER_MACRO_LIBS := $(foreach m,$(SRAMS),$(POWER_LIB_DIR)/$(m)_typ_1p20V_25C.lib)

# $(1) timing view, $(2) its copy for power
define power_arcs
	@mkdir -p $(dir $(2))
	sed -e 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $(1) > $(2)
	@test "$$(grep -c 'timing_type : combinational ;' $(2))" -gt "$$(grep -c 'timing_type *: *combinational *;' $(1))" \
		|| { echo "no clocked output arc in $(1)"; rm -f $(2); exit 1; }
endef

$(POWER_LIB_DIR)/%.lib: $(MACRO_LIB_DIR)/%.lib
	$(call power_arcs,$<,$@)

# A routed database is read with its own typical extraction; any earlier
# stage, or POWER_PARASITICS=estimated, takes the router's estimate from the
# placement.
POWER_PARASITICS ?= $(if $(filter 6_final,$(STAGE)),extracted,estimated)
POWER_SPEF = $(if $(filter extracted,$(POWER_PARASITICS)),$(LEVEL_DIR)/results/6_final_typ.spef)

# Before the tree the clock pins take the mean slew that the tree gave them on
# the revision-1 partition after the tree and the kit-update partition after
# routing (0.051 and 0.050 ns); the tree's own power is not in a placement's
# figures.
POWER_CLOCK_SLEW ?= $(if $(filter 2_% 3_%,$(STAGE)),0.05)

# a top counts every partition at its own estimate
POWER_PART_DIR ?= $(PART_DIR)
POWER_PART_RUN ?=
POWER_TOP = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(DESIGN).json)
POWER_IS_TOP = $(filter-out $(PART),$(POWER_TOP))
POWER_SCOPE ?= $(if $(POWER_IS_TOP),sct_tb.dut,sct_tb.dut.u_part0)
POWER_NETLISTS = $(POWER_RUN)/netlist.v $(if $(POWER_IS_TOP),$(POWER_PART_DIR)/results/6_final.v)
POWER_BLOCKS = $(if $(POWER_IS_TOP),$(PART):$(POWER_PART_RUN)/power.txt)
POWER_LEF = $(TECH_LEF) $(SC_LEF) $(call macro_files,lef,$(SRAMS),.lef) \
	$(if $(POWER_IS_TOP),$(abspath $(POWER_PART_DIR)/results/$(PART).lef))
POWER_LIBERTY_ALL = $(abspath $(POWER_LIBERTY)) $(if $(POWER_IS_TOP),$(abspath $(POWER_PART_LIB)))

# The partition's timing view has clocked output arcs as the SRAMs have. It is
# copied in the recipe and never named as a prerequisite, so that the estimate
# never rebuilds a level's views.
POWER_PART_LIB = $(POWER_RUN)/$(PART)_typ.lib

# The report runs in OpenROAD's timer, which sign-off's power check uses; the
# router's own power figures for the registers came out at 60% of sign-off's
# on the same activity and parasitics (runs/power_estimate.rst).
POWER_TIMER ?= openroad

.PHONY: power-estimate
power-estimate: THREADS = $(POWER_THREADS)
power-estimate: $(POWER_MACRO_LIBS)
	@test -f $(LEVEL_DIR)/results/$(STAGE).odb || { echo "no database $(LEVEL_DIR)/results/$(STAGE).odb"; exit 1; }
	@test -f designs/$(DESIGN).json || { echo "no design description designs/$(DESIGN).json"; exit 1; }
	@test -z "$(POWER_IS_TOP)" -o -f "$(POWER_PART_RUN)/power.txt" || { echo "a top needs POWER_PART_RUN, the partition's estimate"; exit 1; }
	rm -rf $(POWER_RUN)
	mkdir -p $(POWER_RUN)
	POWER_LIBERTY='$(abspath $(POWER_LIBERTY))' POWER_DB=$(LEVEL_DIR)/results/$(STAGE).odb POWER_OUT=$(POWER_RUN) \
	POWER_SPEF='$(POWER_SPEF)' PLATFORM_DIR=$(KIT) TECH_LEF=$(TECH_LEF) ESTIMATE_RULES=$(abspath $(POWER_RULES)) \
	LAYER_PARASITICS_FILE=$(abspath tools/estimate_rc.tcl) \
	$(call run_pnr,flow/power_stage.tcl,$(POWER_RUN)/stage.log)
	python3 scripts/power_activity.py --design designs/$(DESIGN).json --netlist $(POWER_NETLISTS) \
		--scope $(POWER_SCOPE) --work $(POWER_RUN) --jobs $(POWER_THREADS)
	$(power_report)

# the report again on a run's own activity, after a change to the report alone
.PHONY: power-report
power-report: $(POWER_MACRO_LIBS)
	$(power_report)

define power_report
	$(if $(POWER_IS_TOP),$(call power_arcs,$(POWER_PART_DIR)/results/$(PART)_typ.lib,$(POWER_PART_LIB)))
	POWER_LEF='$(POWER_LEF)' POWER_LIBERTY='$(POWER_LIBERTY_ALL)' POWER_DEF=$(POWER_RUN)/stage.def \
	POWER_SDC=$(LEVEL_DIR)/results/$(STAGE).sdc POWER_SPEF=$(or $(POWER_SPEF),$(POWER_RUN)/estimate.spef) \
	POWER_BLOCKS='$(POWER_BLOCKS)' POWER_CLOCK_SLEW='$(POWER_CLOCK_SLEW)' POWER_SAIF=$(POWER_RUN)/activity.saif POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	POWER_OUT=$(POWER_RUN) $(POWER_TIMER) -no_init -no_splash -threads $(POWER_THREADS) -exit flow/power_estimate.tcl \
		> $(POWER_RUN)/power.log 2>&1 || (tail -30 $(POWER_RUN)/power.log; exit 1)
	cat $(POWER_RUN)/power.txt
endef
