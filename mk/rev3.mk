# revision-3 levels

# Both levels are built as the released ones, in folders of their own, from
# rev3/rtl on the updated kit: the banned cells are kept out from the first
# synthesis on, and the scaled rules give the estimates and the extraction
# at every corner. The stages are the Makefile's where they fit; the tree,
# the route and the partition's views take revision 3's own scripts.
REV3_PART_DIR := build/$(PART)_rev3
REV3_TOP_DIR := build/$(TOP)_rev3
REV3_PART_CONFIG := flow/$(PART)_rev3/config.mk
REV3_TOP_CONFIG := flow/$(TOP)_rev3/config.mk
REV3_RTL := $(wildcard $(REV3_RTL_DIR)/*.sv)
REV3_PART_RTL := $(REV3_RTL_DIR)/sct_pkg.sv $(REV3_RTL_DIR)/$(PART).sv
REV3_TOP_RTL := $(REV3_RTL_DIR)/sct_pkg.sv $(REV3_RTL_DIR)/$(TOP).sv
REV3_PART_NETLIST := $(REV3_PART_DIR)/synth/$(PART).v
REV3_TOP_NETLIST := $(REV3_TOP_DIR)/synth/$(TOP).v
REV3_DONT_USE := $(KIT_UPDATE_DIR)/dont_use.txt
REV3_RULES := $(foreach rc,max nom min,$(KIT_UPDATE_DIR)/rcx_patterns.$(rc).rules)
REV3_SCRATCH := build/flow_rev3

include tools/rev3.mk
include tools/mend_size.mk

# every stage reads the level's own settings and the shared revision-3 ones
REV3_SETTINGS := flow/rev3.mk $(REV3_DONT_USE) $(REV3_RULES)
REV3_PART_SETTINGS := $(REV3_SETTINGS) $(REV3_PART_CONFIG) $(PART_CONFIG) flow/$(PART)/place.mk \
	$(wildcard flow/$(PART)/*.tcl) $(wildcard flow/$(PART)_rev3/*)
REV3_TOP_SETTINGS := $(REV3_SETTINGS) $(REV3_TOP_CONFIG) $(TOP_CONFIG) flow/$(TOP)/place.mk \
	$(wildcard flow/$(TOP)/*.tcl) $(wildcard flow/$(TOP)_rev3/*) constraints/$(TOP).crossings.sdc
REV3_ESTIMATE := $(filter-out $(ESTIMATE_RULES),$(ESTIMATE_FILES))
REV3_FLOOR_SCRIPTS := $(filter-out $(ESTIMATE_RULES),$(FLOOR_SCRIPTS))
REV3_PLACE_SCRIPTS := $(filter-out $(ESTIMATE_RULES),$(PLACE_SCRIPTS)) flow/global_place_rev3.tcl flow/spares_rev3.tcl
REV3_CTS_SCRIPTS := $(REV3_ESTIMATE) flow/clock_prepare.tcl flow/clock_finish.tcl flow/clock_finish_gated.tcl flow/shift_hold_rev3.tcl \
	flow/capture_setup_rev3.tcl flow/report_clock.tcl flow/report_macros.tcl flow/report_tree_rev3.tcl

# scan_en is free only in mode capture, whose constraints the tree stage
# repairs under, and the partition's views carry its checks for the top
PART_CAPTURE_SDC := constraints/$(PART).capture.sdc
TOP_CAPTURE_SDC := constraints/$(TOP).capture.sdc
REV3_VIEW_SDC := constraints/$(PART).views.sdc

REV3_ROUTE_SCRIPTS := $(REV3_ESTIMATE) flow/route_prepare.tcl flow/report_route_rev3.tcl flow/report_macros.tcl \
	flow/report_shift.tcl flow/report_latency.tcl flow/eco_rev3.tcl flow/picture.tcl

# the Makefile's stage macros read these at run time
REV3_SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(REV3_PART_DIR)/% $(REV3_TOP_DIR)/%: RTL_DIR = $(REV3_RTL_DIR)
$(REV3_PART_DIR)/% $(REV3_TOP_DIR)/%: PART_DIR = $(REV3_PART_DIR)
$(REV3_PART_DIR)/% $(REV3_TOP_DIR)/%: ESTIMATE_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.nom.rules
$(REV3_PART_DIR)/% $(REV3_TOP_DIR)/%: SYNTH_DONT_USE = $(REV3_SYNTH_DONT_USE) $(shell cat $(REV3_DONT_USE))
rev3_flow = $(call flow_call,$(1),$(2)) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR))

# clock tree with the gated finish, hold in shift, scan_en's setup in
# capture, and the tree's figures at both corners; $(1) folder, $(2)
# configuration, $(3) functional, $(4) shift and $(5) capture constraints
define rev3_cts_stage
	$(call rev3_flow,$(1),$(2)) FLOW_SDC=$(abspath $(3)) do-4_1_cts
	$(call rev3_flow,$(1),$(2)) SHIFT_SDC=$(abspath $(4)) run \
		RUN_SCRIPT=$(abspath flow/shift_hold_rev3.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold
	$(call rev3_flow,$(1),$(2)) CAPTURE_SDC=$(abspath $(5)) run \
		RUN_SCRIPT=$(abspath flow/capture_setup_rev3.tcl) RUN_LOG_NAME_STEM=4_3_capture_setup
	$(call rev3_flow,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/report_clock.tcl) RUN_LOG_NAME_STEM=4_report
	for pair in slow:max fast:min; do \
		$(call rev3_flow,$(1),$(2)) FLOW_SDC=$(abspath $(3)) CORNERS=$${pair%:*} \
			ESTIMATE_RULES=$(abspath $(KIT_UPDATE_DIR))/rcx_patterns.$${pair#*:}.rules run \
			RUN_SCRIPT=$(abspath flow/report_tree_rev3.tcl) RUN_LOG_NAME_STEM=4_report_tree_$${pair%:*} || exit 1; \
	done
	cat $(1)/reports/cts_macros.txt $(1)/reports/cts_tree_*.txt
endef

# as the Makefile's route stage, with the extraction at each corner from the
# updated kit's rules and the timing ECO kept off the banned cells
define rev3_route_stage
	$(call rev3_flow,$(1),$(2)) do-5_1_grt
	$(call rev3_flow,$(1),$(2)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call rev3_flow,$(1),$(2)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call rev3_flow,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/report_route_rev3.tcl) RUN_LOG_NAME_STEM=6_report_route
	$(call rev3_flow,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/eco_rev3.tcl) RUN_LOG_NAME_STEM=6_eco
	$(call rev3_flow,$(1),$(2)) do-6_report
	$(call rev3_flow,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/report_route_rev3.tcl) RUN_LOG_NAME_STEM=6_report_route
	$(call rev3_flow,$(1),$(2)) SHIFT_SDC=$(abspath $(5)) run \
		RUN_SCRIPT=$(abspath flow/report_shift.tcl) RUN_LOG_NAME_STEM=6_report_shift
	for corner in slow typ fast; do \
		$(call rev3_flow,$(1),$(2)) FLOW_SDC=$(abspath $(3)) CORNERS=$$corner run \
			RUN_SCRIPT=$(abspath flow/report_latency.tcl) RUN_LOG_NAME_STEM=6_report_clock_$$corner || exit 1; \
	done
	PICTURE_LEFS='$(TECH_LEF) $(SC_LEF) $(4)' PICTURE_DEF=$(1)/results/6_final.def \
	PICTURE_FILE=$(1)/reports/route.png $(call run_view,flow/picture.tcl,$(1)/logs/picture_route.log)
	cat $(1)/reports/route_summary.txt $(1)/reports/route_shift_summary.txt $(1)/reports/route_clock_*.txt
endef

.PHONY: rev3 rev3-part rev3-top
rev3: rev3-part rev3-top
rev3-part: rev3-part-gds rev3-part-abstract
rev3-top: rev3-top-gds

# partition

REV3_PART_LEFS := $(call macro_files,lef,$(PART_MACROS),.lef)
.PHONY: rev3-part-synth rev3-part-floorplan rev3-part-place rev3-part-cts rev3-part-route rev3-part-gds rev3-part-abstract
rev3-part-synth: $(REV3_PART_NETLIST)
rev3-part-floorplan: $(REV3_PART_DIR)/results/2_floorplan.odb
rev3-part-place: $(REV3_PART_DIR)/results/3_place.odb
rev3-part-cts: $(REV3_PART_DIR)/results/4_cts.odb
rev3-part-route: $(REV3_PART_DIR)/results/6_final.odb
rev3-part-gds: $(REV3_PART_DIR)/results/6_final.gds

$(REV3_PART_DIR)/stamps/synth: $(REV3_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_VIEWS) $(REV3_DONT_USE) FORCE
	$(call stamp,$(THREADS))

$(REV3_PART_NETLIST): $(REV3_PART_DIR)/stamps/synth
	$(call run_synthesis,$(PART),$(REV3_PART_DIR)/synth,$(REV3_PART_RTL),$(PART_SDC),\
		$(SLOW_LIB) $(call macro_libs,$(PART_MACROS),_slow_1p08V_125C.lib),$(REV3_PART_LEFS),)

$(REV3_PART_DIR)/stamps/floorplan: $(REV3_PART_NETLIST) $(PART_SDC) $(REV3_PART_SETTINGS) $(REV3_FLOOR_SCRIPTS) \
		$(SRAM_VIEWS) FORCE
	$(call stamp)

$(REV3_PART_DIR)/results/2_floorplan.odb: $(REV3_PART_DIR)/stamps/floorplan
	$(call floorplan_stage,$(REV3_PART_DIR),$(REV3_PART_CONFIG),$(REV3_PART_NETLIST),$(PART_SDC))

$(REV3_PART_DIR)/stamps/place: $(REV3_PART_DIR)/results/2_floorplan.odb $(REV3_PART_SETTINGS) $(REV3_PLACE_SCRIPTS) FORCE
	$(call stamp)

$(REV3_PART_DIR)/results/3_place.odb: $(REV3_PART_DIR)/stamps/place
	$(call place_stage,$(REV3_PART_DIR),$(REV3_PART_CONFIG),$(PART_SDC),$(REV3_PART_LEFS))

$(REV3_PART_DIR)/stamps/cts: $(REV3_PART_DIR)/results/3_place.odb $(PART_SDC) $(PART_SHIFT_SDC) $(PART_CAPTURE_SDC) \
		$(REV3_PART_SETTINGS) flow/platform.mk $(REV3_CTS_SCRIPTS) FORCE
	$(call stamp,$(CLOCK_SKEW_LIMIT))

$(REV3_PART_DIR)/results/4_cts.odb: $(REV3_PART_DIR)/stamps/cts
	$(call rev3_cts_stage,$(REV3_PART_DIR),$(REV3_PART_CONFIG),$(PART_SDC),$(PART_SHIFT_SDC),$(PART_CAPTURE_SDC))

$(REV3_PART_DIR)/stamps/route: $(REV3_PART_DIR)/results/4_cts.odb $(REV3_PART_SETTINGS) flow/platform.mk \
		$(REV3_ROUTE_SCRIPTS) FORCE
	$(call stamp)

$(REV3_PART_DIR)/results/6_final.odb: $(REV3_PART_DIR)/stamps/route
	$(call rev3_route_stage,$(REV3_PART_DIR),$(REV3_PART_CONFIG),$(PART_SDC),$(REV3_PART_LEFS),$(PART_SHIFT_SDC))

$(REV3_PART_DIR)/reports/route_clock_slow.txt: $(REV3_PART_DIR)/results/6_final.odb ;

$(REV3_PART_DIR)/results/6_final.gds: $(REV3_PART_DIR)/results/6_final.odb
	$(call rev3_flow,$(REV3_PART_DIR),$(REV3_PART_CONFIG)) do-gds

# timing views and abstract of the routed partition, one session a corner,
# from the functional constraints with scan_en free
REV3_PART_VIEWS := $(REV3_PART_DIR)/results/$(PART).lef $(foreach c,slow fast typ,$(REV3_PART_DIR)/results/$(PART)_$(c).lib)

rev3-part-abstract: $(REV3_PART_VIEWS)

$(REV3_PART_DIR)/stamps/abstract: $(REV3_PART_DIR)/results/6_final.odb flow/abstract.tcl $(PART_SDC) $(REV3_VIEW_SDC) \
		$(wildcard $(REV3_PART_DIR)/results/6_final_*.spef) FORCE
	$(call stamp)

$(REV3_PART_VIEWS) &: $(REV3_PART_DIR)/stamps/abstract
	for corner in slow fast typ; do \
		$(call rev3_flow,$(REV3_PART_DIR),$(REV3_PART_CONFIG)) SDC_FILE=$(abspath $(PART_SDC)) \
			VIEW_SDC=$(abspath $(REV3_VIEW_SDC)) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
			run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# top, over the revision-3 partition's own views

REV3_TOP_LEFS := $(call macro_files,lef,$(TOP_MACROS),.lef) $(abspath $(REV3_PART_DIR)/results/$(PART).lef)
.PHONY: rev3-top-synth rev3-top-floorplan rev3-top-place rev3-top-cts rev3-top-route rev3-top-gds
rev3-top-synth: $(REV3_TOP_NETLIST)
rev3-top-floorplan: $(REV3_TOP_DIR)/results/2_floorplan.odb
rev3-top-place: $(REV3_TOP_DIR)/results/3_place.odb
rev3-top-cts: $(REV3_TOP_DIR)/results/4_cts.odb
rev3-top-route: $(REV3_TOP_DIR)/results/6_final.odb
rev3-top-gds: $(REV3_TOP_DIR)/results/6_final.gds

$(REV3_TOP_DIR)/stamps/synth: $(REV3_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_VIEWS) $(REV3_DONT_USE) \
		$(REV3_PART_DIR)/results/$(PART)_slow.lib FORCE
	$(call stamp,$(THREADS))

$(REV3_TOP_NETLIST): $(REV3_TOP_DIR)/stamps/synth
	$(call run_synthesis,$(TOP),$(REV3_TOP_DIR)/synth,$(REV3_TOP_RTL),$(TOP_SDC),\
		$(SLOW_LIB) $(call macro_libs,$(TOP_MACROS),_slow_1p08V_125C.lib) \
		$(abspath $(REV3_PART_DIR)/results/$(PART)_slow.lib),$(REV3_TOP_LEFS),$(PART))

$(REV3_TOP_DIR)/stamps/floorplan: $(REV3_TOP_NETLIST) $(TOP_SDC) $(REV3_TOP_SETTINGS) $(REV3_FLOOR_SCRIPTS) \
		$(SRAM_VIEWS) $(REV3_PART_VIEWS) FORCE
	$(call stamp)

$(REV3_TOP_DIR)/results/2_floorplan.odb: $(REV3_TOP_DIR)/stamps/floorplan
	$(call floorplan_stage,$(REV3_TOP_DIR),$(REV3_TOP_CONFIG),$(REV3_TOP_NETLIST),$(TOP_SDC))

$(REV3_TOP_DIR)/stamps/place: $(REV3_TOP_DIR)/results/2_floorplan.odb $(REV3_TOP_SETTINGS) $(REV3_PLACE_SCRIPTS) \
		$(REV3_PART_VIEWS) FORCE
	$(call stamp)

$(REV3_TOP_DIR)/results/3_place.odb: $(REV3_TOP_DIR)/stamps/place
	$(call place_stage,$(REV3_TOP_DIR),$(REV3_TOP_CONFIG),$(TOP_SDC),$(REV3_TOP_LEFS))

$(REV3_TOP_DIR)/stamps/cts: $(REV3_TOP_DIR)/results/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(REV3_TOP_SETTINGS) \
		flow/platform.mk $(REV3_CTS_SCRIPTS) $(REV3_PART_DIR)/reports/route_clock_slow.txt $(REV3_PART_VIEWS) FORCE
	$(call stamp,$(CLOCK_SKEW_LIMIT))

$(REV3_TOP_DIR)/results/4_cts.odb: $(REV3_TOP_DIR)/stamps/cts
	$(call rev3_cts_stage,$(REV3_TOP_DIR),$(REV3_TOP_CONFIG),$(TOP_SDC),$(TOP_SHIFT_SDC),$(TOP_CAPTURE_SDC))

$(REV3_TOP_DIR)/stamps/route: $(REV3_TOP_DIR)/results/4_cts.odb $(REV3_TOP_SETTINGS) flow/platform.mk \
		$(REV3_ROUTE_SCRIPTS) $(REV3_PART_DIR)/reports/route_clock_slow.txt $(REV3_PART_VIEWS) FORCE
	$(call stamp)

$(REV3_TOP_DIR)/results/6_final.odb: $(REV3_TOP_DIR)/stamps/route
	$(call rev3_route_stage,$(REV3_TOP_DIR),$(REV3_TOP_CONFIG),$(TOP_SDC),$(REV3_TOP_LEFS),$(TOP_SHIFT_SDC))

$(REV3_TOP_DIR)/results/6_final.gds: $(REV3_TOP_DIR)/results/6_final.odb $(REV3_PART_DIR)/results/6_final.gds
	$(call rev3_flow,$(REV3_TOP_DIR),$(REV3_TOP_CONFIG)) do-gds

# one flat session of a corner and mode, as the Makefile's flat check runs
# it; $(1) the top's results, $(2) the partition's
define rev3_flat_session
	@mkdir -p $(@D)
	rm -f $@
	FLAT_CORNER=$(call flat_word,1) FLAT_MODE=$(call flat_word,2) FLAT_TOP=$(TOP) FLAT_PART=$(PART) \
	FLAT_LIBERTY='$(abspath $(FLAT_LIBS_$(call flat_word,1)))' FLAT_SDC=constraints/$(TOP).$(call flat_word,2).sdc \
	FLAT_TOP_RESULTS=$(1) FLAT_PART_RESULTS=$(2) FLAT_REPORT=$@ \
	$(call run_pnr,flow/flat_timing.tcl,$(@D)/$*.log)
endef

# flat insertion and skew at the top's tree stage: the tree is written out as
# routed results, with wires estimated at each corner, and timed across the
# levels over the routed partition; slack is read after routing
REV3_TREE_DIR := $(REV3_SCRATCH)/tree_$(TOP)
REV3_TREE_REPORTS := $(foreach corner,slow fast,$(REV3_TREE_DIR)/flat/$(corner)_func.rpt)

$(REV3_TREE_DIR)/flat/%.rpt: THREADS = 1
$(REV3_TREE_DIR)/flat/%.rpt: $(SRAM_VIEWS) FORCE
	$(call rev3_flat_session,$(REV3_TREE_DIR)/results,$(REV3_PART_DIR)/results)

.PHONY: rev3-top-tree-flat
rev3-top-tree-flat: PART_DIR = $(REV3_PART_DIR)
rev3-top-tree-flat: $(SRAM_VIEWS)
	rm -rf $(REV3_TREE_DIR)
	for pair in slow:max fast:min; do \
		$(call rev3_flow,$(REV3_TOP_DIR),$(REV3_TOP_CONFIG)) CORNERS=$${pair%:*} \
			ESTIMATE_RULES=$(abspath $(KIT_UPDATE_DIR))/rcx_patterns.$${pair#*:}.rules \
			TREE_EXPORT_DIR=$(abspath $(REV3_TREE_DIR))/results run \
			RUN_SCRIPT=$(abspath flow/tree_export_rev3.tcl) RUN_LOG_NAME_STEM=4_tree_export_$${pair%:*} || exit 1; \
	done
	-$(MAKE) --no-print-directory -k -j 2 $(REV3_TREE_REPORTS)
	python3 scripts/check_flat.py --min-slack=-1e9 $(REV3_TREE_REPORTS) > $(REV3_TOP_DIR)/reports/cts_flat.txt; \
		status=$$?; cat $(REV3_TOP_DIR)/reports/cts_flat.txt; exit $$status

# hand-off views and the integration figures of both levels, made as the
# released levels' are
HANDOFF_RESULTS_$(PART)_rev3 ?= $(REV3_PART_DIR)/results
HANDOFF_RESULTS_$(TOP)_rev3 ?= $(REV3_TOP_DIR)/results
HANDOFF_RTL_$(TOP)_rev3 := $(REV3_RTL_DIR)
$(foreach folder,$(PART)_rev3 $(TOP)_rev3,$(eval $(call handoff_level,$(folder))))
$(eval $(call handoff_views,$(TOP)_rev3))
$(eval $(call handoff_figures,$(TOP)_rev3))

.PHONY: handoff handoff-rev3-levels
handoff: handoff-rev3-levels
handoff-rev3-levels: $(HANDOFF_FILES_$(PART)_rev3) $(HANDOFF_FILES_$(TOP)_rev3) views-$(TOP)_rev3 figures-$(TOP)_rev3

# The checks read the levels as they stand and never build them, so that a
# check run while the RTL moves leaves the layouts alone.
# the project's checks on both levels: equivalence of the routed netlists
# with rev3/rtl, scan shift through every chain, the four-state reset of the
# RTL, synthesis and routed netlists with the new ID read, flat timing in
# both modes at both corners, floorplan and scan targets against the released
# levels' settings, spares by their plan, TopMetal2 spacing, banned cells,
# antennas at the partitions' pins, the feed points and the figure table
REV3_CHECK_DIR := $(CHECK_DIR)/rev3
REV3_RESET = python3 scripts/reset_x.py --simulate '$(SIM_RUN)'

.PHONY: rev3-checks rev3-route-check rev3-equiv rev3-scan-check rev3-reset-check rev3-flat-timing rev3-floorplan-check \
	rev3-spare-check rev3-grid-check rev3-banned-check rev3-power-sources
rev3-checks: rev3-route-check rev3-equiv rev3-scan-check rev3-reset-check rev3-flat-timing rev3-top-tree-flat \
	rev3-floorplan-check rev3-spare-check rev3-grid-check rev3-banned-check antenna-$(TOP)_rev3 rev3-power-sources \
	figures-$(TOP)_rev3

rev3-route-check:
	python3 scripts/check_route.py --level $(PART) --build $(REV3_PART_DIR)
	python3 scripts/check_route.py --level $(TOP) --build $(REV3_TOP_DIR)

rev3-equiv: RTL_DIR = $(REV3_RTL_DIR)
rev3-equiv: $(SRAM_VIEWS)
	$(call run_equivalence,$(REV3_PART_DIR),$(PART),$(REV3_PART_RTL),\
		$(SLOW_LIB) $(call macro_libs,$(PART_MACROS),_slow_1p08V_125C.lib),core_clk,)
	$(call run_equivalence,$(REV3_TOP_DIR),$(TOP),$(REV3_TOP_RTL),\
		$(SLOW_LIB) $(call macro_libs,$(TOP_MACROS),_slow_1p08V_125C.lib),core_clk link_clk hclk,$(PART))

rev3-scan-check:
	python3 scripts/scan_shift.py --top $(PART) --netlist $(REV3_PART_DIR)/results/6_final.v \
		--spare-prefix $(SPARE_PREFIX) --work $(REV3_CHECK_DIR)/$(PART)/scan_shift --simulate '$(SIM_RUN)'
	python3 scripts/scan_shift.py --top $(TOP) --netlist $(REV3_TOP_DIR)/results/6_final.v $(REV3_PART_DIR)/results/6_final.v \
		--spare-prefix $(SPARE_PREFIX) --work $(REV3_CHECK_DIR)/$(TOP)/scan_shift --simulate '$(SIM_RUN)' \
		--notes views/$(TOP)_rev3_figures.rst

rev3-reset-check:
	$(REV3_RESET) --top $(PART) --rtl $(REV3_RTL_DIR) --work $(REV3_CHECK_DIR)/$(PART)/reset_rtl
	$(REV3_RESET) --top $(PART) --netlist $(REV3_PART_NETLIST) --work $(REV3_CHECK_DIR)/$(PART)/reset_synth
	$(REV3_RESET) --top $(PART) --netlist $(REV3_PART_DIR)/results/6_final.v --work $(REV3_CHECK_DIR)/$(PART)/reset_final
	$(REV3_RESET) --top $(TOP) --expect-id $(REV3_ID) --rtl $(REV3_RTL_DIR) --work $(REV3_CHECK_DIR)/$(TOP)/reset_rtl
	$(REV3_RESET) --top $(TOP) --expect-id $(REV3_ID) --netlist $(REV3_TOP_NETLIST) $(REV3_PART_NETLIST) \
		--work $(REV3_CHECK_DIR)/$(TOP)/reset_synth
	$(REV3_RESET) --top $(TOP) --expect-id $(REV3_ID) --netlist $(REV3_TOP_DIR)/results/6_final.v \
		$(REV3_PART_DIR)/results/6_final.v --work $(REV3_CHECK_DIR)/$(TOP)/reset_final

REV3_FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(REV3_CHECK_DIR)/flat/$(run).rpt)

$(REV3_CHECK_DIR)/flat/%.rpt: THREADS = 1
$(REV3_CHECK_DIR)/flat/%.rpt: $(SRAM_VIEWS) FORCE
	$(call rev3_flat_session,$(REV3_TOP_DIR)/results,$(REV3_PART_DIR)/results)

rev3-flat-timing:
	-$(MAKE) --no-print-directory -k -j 4 $(REV3_FLAT_REPORTS)
	python3 scripts/check_flat.py --level $(notdir $(REV3_TOP_DIR)) $(REV3_FLAT_REPORTS)

# The flat check of scan_en seen to fail on two faults in copies of the
# capture constraints: scan_en given 39 ns of the tester's 40, which no path
# meets, and scan_en held at 1 as in shift, which leaves it timed nowhere.
REV3_SCAN_PROBE_DIR := $(REV3_CHECK_DIR)/scan_enable_probe
REV3_SCAN_FAULTS := late held

$(REV3_SCAN_PROBE_DIR)/late/sct_top.capture.sdc: constraints/$(TOP).capture.sdc
	@mkdir -p $(@D)
	sed -e '/\$$scan_enable$$/s/-max \$$budget/-max 39.0/' $< > $@.new
	test "$$(grep -c -- '-max 39.0' $@.new)" = 3
	mv $@.new $@

$(REV3_SCAN_PROBE_DIR)/held/sct_top.capture.sdc: constraints/$(TOP).capture.sdc
	@mkdir -p $(@D)
	sed -e '/^set_case_analysis 1 \[get_ports test_mode\]$$/a set_case_analysis 1 [get_ports scan_en]' $< > $@.new
	test "$$(grep -c '^set_case_analysis 1 \[get_ports scan_en\]$$' $@.new)" = 1
	mv $@.new $@

$(REV3_SCAN_PROBE_DIR)/%/flat/slow_capture.rpt: THREADS = 1
$(REV3_SCAN_PROBE_DIR)/%/flat/slow_capture.rpt: $(REV3_SCAN_PROBE_DIR)/%/sct_top.capture.sdc $(SRAM_VIEWS)
	@mkdir -p $(@D)
	rm -f $@
	FLAT_CORNER=slow FLAT_MODE=capture FLAT_TOP=$(TOP) FLAT_PART=$(PART) FLAT_LIBERTY='$(abspath $(FLAT_LIBS_slow))' \
	FLAT_SDC=$(REV3_SCAN_PROBE_DIR)/$*/sct_top.capture.sdc FLAT_TOP_RESULTS=$(REV3_TOP_DIR)/results \
	FLAT_PART_RESULTS=$(REV3_PART_DIR)/results FLAT_REPORT=$@ \
	$(call run_pnr,flow/flat_timing.tcl,$(@D)/slow_capture.log)

.PHONY: rev3-scan-enable-probe
rev3-scan-enable-probe: $(SRAM_VIEWS)
	rm -rf $(REV3_SCAN_PROBE_DIR)
	-$(MAKE) --no-print-directory -k -j 2 $(foreach fault,$(REV3_SCAN_FAULTS),$(REV3_SCAN_PROBE_DIR)/$(fault)/flat/slow_capture.rpt)
	! python3 scripts/check_flat.py $(REV3_SCAN_PROBE_DIR)/late/flat/slow_capture.rpt > $(REV3_SCAN_PROBE_DIR)/late.log
	grep -h "^FAIL slow capture: scan_en setup slack" $(REV3_SCAN_PROBE_DIR)/late.log
	! python3 scripts/check_flat.py $(REV3_SCAN_PROBE_DIR)/held/flat/slow_capture.rpt > $(REV3_SCAN_PROBE_DIR)/held.log
	grep -h "^FAIL slow capture: scan_en setup timed at 0 of" $(REV3_SCAN_PROBE_DIR)/held.log
	@echo "the flat check failed on scan_en given a budget it cannot meet and on scan_en held by case analysis"

# the outline, places, pins and scan targets are the released levels', so
# the layouts are held to the released settings
rev3-floorplan-check:
	python3 scripts/check_floorplan.py --level $(PART) --build $(REV3_PART_DIR) --config $(PART_CONFIG)
	python3 scripts/check_floorplan.py --level $(TOP) --build $(REV3_TOP_DIR) --config $(TOP_CONFIG) \
		--partition-lef $(REV3_PART_DIR)/results/$(PART).lef

rev3-spare-check:
	python3 scripts/check_spares.py --level $(PART) --def $(REV3_PART_DIR)/results/6_final.def --config $(PART_CONFIG) \
		--plan $(REV3_PART_DIR)/results/spares.txt
	python3 scripts/check_spares.py --level $(TOP) --def $(REV3_TOP_DIR)/results/6_final.def --config $(TOP_CONFIG) \
		--plan $(REV3_TOP_DIR)/results/spares.txt --lef $(REV3_PART_DIR)/results/$(PART).lef

rev3-grid-check:
	@mkdir -p $(REV3_CHECK_DIR)
	CHECK_DB=$(REV3_TOP_DIR)/results/6_final.odb CHECK_LAYER=TopMetal2 CHECK_WIDE=5 CHECK_SPACING=5 CHECK_RUN=50 \
	CHECK_REPORT=$(REV3_CHECK_DIR)/tm2_spacing.rpt $(call run_pnr,flow/check_wide_spacing.tcl,$(REV3_CHECK_DIR)/tm2_spacing.log)
	tail -1 $(REV3_CHECK_DIR)/tm2_spacing.rpt
	$(PYTHON_EXE) scripts/check_tm2_gds.py $(REV3_TOP_DIR)/results/6_final.gds --layer 134/0 --wide 5 --spacing 5 --run 50

rev3-banned-check:
	python3 scripts/check_banned.py --dont-use $(REV3_DONT_USE) $(PART):$(REV3_PART_DIR)/results/6_final.def \
		$(TOP):$(REV3_TOP_DIR)/results/6_final.def

# antennas at the partitions' pins in the top's GDS, by the strict deck
.PHONY: antenna-$(TOP)_rev3
antenna-$(TOP)_rev3: $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/$(TOP)_rev3.lyrdb $(ANTENNA_DIR)/$(TOP)_rev3.log
	klayout -b -r $< -rd input=$(abspath $(REV3_TOP_DIR)/results/6_final.gds) -rd topcell=$(TOP) \
		-rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_DIR)/$(TOP)_rev3.lyrdb) \
		-rd log=$(abspath $(ANTENNA_DIR)/$(TOP)_rev3.log) > $(ANTENNA_DIR)/$(TOP)_rev3.out 2>&1
	python3 scripts/check_antenna.py $(ANTENNA_DIR)/$(TOP)_rev3.lyrdb --log $(ANTENNA_DIR)/$(TOP)_rev3.log

rev3-power-sources:
	python3 scripts/ir_sources.py $(REV3_TOP_DIR)/results/6_final.def --config signoff/$(TOP)_rev3.toml --check

# the figure table committed in views/, from the level's hand-off
.PHONY: rev3-figures-update
rev3-figures-update: $(HANDOFF_DIR)/$(TOP)_rev3/$(TOP)_rev3_figures.rst
	cp $< views/

# The tree-stage check seen to fail on review case G1's fault: the
# partition's tree built with each gate balanced at its input and finished
# by the released step, which walks no gate, timed flat at its tree stage
# under the routed top, against the partition's own tree the same way.
REV3_PROBE_DIR := $(REV3_SCRATCH)/tree_probe
REV3_PROBE_REPORTS = $(foreach corner,slow fast,$(REV3_PROBE_DIR)/$(1)/flat/$(corner)_func.rpt)

$(REV3_PROBE_DIR)/fault/flat/%.rpt: THREADS = 1
$(REV3_PROBE_DIR)/fault/flat/%.rpt: $(SRAM_VIEWS) FORCE
	$(call rev3_flat_session,$(REV3_TOP_DIR)/results,$(REV3_PROBE_DIR)/fault/tree)

$(REV3_PROBE_DIR)/flow/flat/%.rpt: THREADS = 1
$(REV3_PROBE_DIR)/flow/flat/%.rpt: $(SRAM_VIEWS) FORCE
	$(call rev3_flat_session,$(REV3_TOP_DIR)/results,$(REV3_PROBE_DIR)/flow/tree)

# $(1) level folder, $(2) folder of the written tree stage
define rev3_tree_export
	for pair in slow:max fast:min; do \
		$(call rev3_flow,$(1),$(REV3_PART_CONFIG)) CORNERS=$${pair%:*} \
			ESTIMATE_RULES=$(abspath $(KIT_UPDATE_DIR))/rcx_patterns.$${pair#*:}.rules \
			TREE_EXPORT_DIR=$(abspath $(2)) run \
			RUN_SCRIPT=$(abspath flow/tree_export_rev3.tcl) RUN_LOG_NAME_STEM=4_tree_export_$${pair%:*} || exit 1; \
	done
endef

.PHONY: rev3-tree-probe
rev3-tree-probe: ESTIMATE_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.nom.rules
rev3-tree-probe: $(SRAM_VIEWS)
	rm -rf $(REV3_PROBE_DIR)
	mkdir -p $(REV3_PROBE_DIR)/fault/results
	cp $(REV3_PART_DIR)/results/3_place.odb $(REV3_PART_DIR)/results/3_place.sdc $(REV3_PROBE_DIR)/fault/results/
	$(call rev3_flow,$(REV3_PROBE_DIR)/fault,$(REV3_PART_CONFIG)) FLOW_SDC=$(abspath $(PART_SDC)) \
		CTS_TOOL_ARGS='$(REV3_GATE_INPUT_TREE_ARGS)' POST_CTS_TCL=$(abspath flow/clock_finish.tcl) do-4_1_cts
	cp $(REV3_PROBE_DIR)/fault/results/4_1_cts.odb $(REV3_PROBE_DIR)/fault/results/4_cts.odb
	$(call rev3_tree_export,$(REV3_PROBE_DIR)/fault,$(REV3_PROBE_DIR)/fault/tree)
	$(call rev3_tree_export,$(REV3_PART_DIR),$(REV3_PROBE_DIR)/flow/tree)
	-$(MAKE) --no-print-directory -k -j 4 $(call REV3_PROBE_REPORTS,fault) $(call REV3_PROBE_REPORTS,flow)
	python3 scripts/check_flat.py --min-slack=-1e9 $(call REV3_PROBE_REPORTS,flow)
	! python3 scripts/check_flat.py --min-slack=-1e9 $(call REV3_PROBE_REPORTS,fault) > $(REV3_PROBE_DIR)/fault.log
	grep -h "^FAIL slow func: core_clk skew" $(REV3_PROBE_DIR)/fault.log
	@echo "the tree-stage check failed on the gates balanced at their inputs"
