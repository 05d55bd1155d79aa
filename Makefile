FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
SC_LEF := $(KIT)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

include tools/tools.mk

.PHONY: all synth floorplan place cts route gds check-floorplan FORCE
.PHONY: part-synth part-floorplan part-place part-cts part-route part-gds part-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds
all: rev3

synth: part-synth top-synth
floorplan: part-floorplan top-floorplan
place: part-place top-place
cts: part-cts top-cts
route: part-route top-route top-check-grid
gds: part-gds top-gds
check-floorplan: part-check-floorplan top-check-floorplan

# release 1.2's RTL: rtl/ with the mends after the release taken out again
# by eco/base/rtl.patch (make base-patch writes it), which the comparison of
# the mended units' size reads
BASE := eco/base
BASE_SRC := build/base
BASE_RTL_DIR := $(BASE_SRC)/rtl
RELEASE_12 := a85974d

# the RTL folder that synthesis, equivalence and the reset check read; a
# revision's targets point it at its patched copy
RTL_DIR ?= rtl
RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(wildcard rtl/*.sv))

# revision 2: its patches and the patched copy (section "revision 2" below)
REV2 := eco/rev2
REV2_SRC := build/rev2/src
REV2_RTL_DIR := $(REV2_SRC)/rtl

# stamps: a stamp is rewritten only when the content of its inputs changes,
# so that a stage reruns on a real change and not on a newer date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

macro_files = $(foreach m,$(2),$(KIT)/$(1)/$(m)$(3))
macro_libs = $(foreach m,$(1),$(abspath $(MACRO_LIB_DIR))/$(m)$(2))

# SRAM views: the kit gives the output pins' capacitance limit in farads
# where the file's unit is pF, which no wire can meet
MACRO_LIB_DIR := build/kit
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS := $(foreach m,$(SRAMS),$(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
	$(MACRO_LIB_DIR)/$(m)_$(c).lib))

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

$(MACRO_LIB_DIR)/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# flow stages of one level: $(1) level folder, $(2) configuration
flow_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(PNR_ENV) \
	MACRO_LIB_DIR=$(abspath $(MACRO_LIB_DIR)) BLOCK_VIEW_DIR=$(abspath $(PART_DIR)/results) \
	DESIGN_CONFIG=$(abspath $(2)) WORK_HOME=$(abspath $(1)) \
	RESULTS_DIR=$(abspath $(1))/results LOG_DIR=$(abspath $(1))/logs \
	REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects

FLOORPLAN_STEPS := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
PLACE_STEPS := do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# wire estimates, read by every stage
ESTIMATE_FILES := $(PNR_ESTIMATE_FILES)

FLOOR_SCRIPTS := $(ESTIMATE_FILES) flow/platform.mk flow/floorplan.tcl flow/pin_registers.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/tapcell.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(ESTIMATE_FILES) flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/release.tcl flow/repair_place.tcl flow/report_place.tcl
CTS_SCRIPTS := $(ESTIMATE_FILES) flow/clock_prepare.tcl flow/clock_finish.tcl flow/shift_hold.tcl flow/report_clock.tcl \
	flow/report_macros.tcl
ROUTE_SCRIPTS := $(ESTIMATE_FILES) flow/route_prepare.tcl flow/report_route.tcl flow/report_macros.tcl flow/report_shift.tcl flow/report_latency.tcl \
	flow/eco.tcl flow/picture.tcl

# pins are fixed by the floorplan, so placement starts at global placement
define place_stage
	cp $(1)/results/2_floorplan.odb $(1)/results/3_2_place_iop.odb
	$(call flow_call,$(1),$(2)) SDC_FILE=$(abspath $(3)) $(PLACE_STEPS)
	$(call flow_call,$(1),$(2)) SDC_FILE=$(abspath $(3)) run \
		RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	PICTURE_LEFS='$(TECH_LEF) $(SC_LEF) $(4)' PICTURE_DEF=$(1)/results/3_place.def \
	PICTURE_FILE=$(1)/reports/place.png $(call run_view,flow/picture.tcl,$(1)/logs/picture.log)
	cat $(1)/reports/place_summary.txt
endef

# clock tree, timing repair behind it in both modes, and the report on the
# tree and the macro pins; $(1) level folder, $(2) configuration, $(3) functional
# and $(4) shift constraints, and $(5), where given, the capture constraints,
# under which scan_en's setup is repaired as in revision 3's tree stage
define cts_stage
	$(call flow_call,$(1),$(2)) FLOW_SDC=$(abspath $(3)) do-4_1_cts
	$(call flow_call,$(1),$(2)) SHIFT_SDC=$(abspath $(4)) run \
		RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold
	$(if $(5),$(call flow_call,$(1),$(2)) CAPTURE_SDC=$(abspath $(5)) CAPTURE_SETUP_MARGIN=$(CAPTURE_SETUP_MARGIN) run \
		RUN_SCRIPT=$(abspath flow/capture_setup_rev3.tcl) RUN_LOG_NAME_STEM=4_3_capture_setup)
	$(call flow_call,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/report_clock.tcl) RUN_LOG_NAME_STEM=4_report
	cat $(1)/reports/cts_macros.txt
endef

# global route with repair, detailed route with antenna repair, fill cells,
# extraction, the timing ECO on the extracted wires and the level's reports;
# $(3) functional constraints, $(4) the LEFs for the picture, $(5) shift
# constraints
define route_stage
	$(call flow_call,$(1),$(2)) do-5_1_grt
	$(call flow_call,$(1),$(2)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_call,$(1),$(2)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call flow_call,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/report_route.tcl) RUN_LOG_NAME_STEM=6_report_route
	$(call flow_call,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco
	$(call flow_call,$(1),$(2)) do-6_report
	$(call flow_call,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/report_route.tcl) RUN_LOG_NAME_STEM=6_report_route
	$(call flow_call,$(1),$(2)) SHIFT_SDC=$(abspath $(5)) run \
		RUN_SCRIPT=$(abspath flow/report_shift.tcl) RUN_LOG_NAME_STEM=6_report_shift
	for corner in slow typ fast; do \
		$(call flow_call,$(1),$(2)) FLOW_SDC=$(abspath $(3)) CORNERS=$$corner run \
			RUN_SCRIPT=$(abspath flow/report_latency.tcl) RUN_LOG_NAME_STEM=6_report_clock_$$corner || exit 1; \
	done
	PICTURE_LEFS='$(TECH_LEF) $(SC_LEF) $(4)' PICTURE_DEF=$(1)/results/6_final.def \
	PICTURE_FILE=$(1)/reports/route.png $(call run_view,flow/picture.tcl,$(1)/logs/picture_route.log)
	cat $(1)/reports/route_summary.txt $(1)/reports/route_shift_summary.txt $(1)/reports/route_clock_*.txt
endef

# the constraints are sourced where they lie, since they source their neighbours
define floorplan_stage
	mkdir -p $(1)/results
	cp $(3) $(1)/results/1_2_yosys.v
	echo 'source $(abspath $(4))' > $(1)/results/1_2_yosys.sdc
	$(call flow_call,$(1),$(2)) SDC_FILE=$(abspath $(4)) $(FLOORPLAN_STEPS)
endef

# partition

PART := sct_partition
PART_DIR ?= build/$(PART)
PART_CONFIG := flow/$(PART)/config.mk
PART_SDC := constraints/$(PART).func.sdc
PART_SHIFT_SDC := constraints/$(PART).shift.sdc
PART_RTL := $(RTL_DIR)/sct_pkg.sv $(RTL_DIR)/$(PART).sv
PART_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PART_NETLIST := $(PART_DIR)/synth/$(PART).v

part-synth: $(PART_NETLIST)
part-floorplan: $(PART_DIR)/results/2_floorplan.odb
part-place: $(PART_DIR)/results/3_place.odb

$(PART_DIR)/stamps/synth: $(RTL) $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_VIEWS) FORCE
	$(call stamp,$(THREADS))

$(PART_NETLIST): $(PART_DIR)/stamps/synth
	$(call run_synthesis,$(PART),$(PART_DIR)/synth,$(PART_RTL),$(PART_SDC),\
		$(SLOW_LIB) $(call macro_libs,$(PART_MACROS),_slow_1p08V_125C.lib),\
		$(call macro_files,lef,$(PART_MACROS),.lef),)

$(PART_DIR)/stamps/floorplan: $(PART_NETLIST) $(PART_SDC) $(PART_CONFIG) $(FLOOR_SCRIPTS) $(SRAM_VIEWS) \
		$(wildcard flow/$(PART)/*.tcl) FORCE
	$(call stamp)

$(PART_DIR)/results/2_floorplan.odb: $(PART_DIR)/stamps/floorplan
	$(call floorplan_stage,$(PART_DIR),$(PART_CONFIG),$(PART_NETLIST),$(PART_SDC))

$(PART_DIR)/stamps/place: $(PART_DIR)/results/2_floorplan.odb flow/$(PART)/place.mk \
		$(PLACE_SCRIPTS) FORCE
	$(call stamp)

$(PART_DIR)/results/3_place.odb: $(PART_DIR)/stamps/place
	$(call place_stage,$(PART_DIR),$(PART_CONFIG),$(PART_SDC),$(call macro_files,lef,$(PART_MACROS),.lef))

part-cts: $(PART_DIR)/results/4_cts.odb
part-route: $(PART_DIR)/results/6_final.odb
part-gds: $(PART_DIR)/results/6_final.gds

$(PART_DIR)/stamps/cts: $(PART_DIR)/results/3_place.odb $(PART_SDC) $(PART_SHIFT_SDC) $(PART_CONFIG) flow/platform.mk \
		$(CTS_SCRIPTS) FORCE
	$(call stamp,$(CLOCK_SKEW_LIMIT))

$(PART_DIR)/results/4_cts.odb: $(PART_DIR)/stamps/cts
	$(call cts_stage,$(PART_DIR),$(PART_CONFIG),$(PART_SDC),$(PART_SHIFT_SDC))

$(PART_DIR)/stamps/route: $(PART_DIR)/results/4_cts.odb $(PART_CONFIG) flow/platform.mk $(ROUTE_SCRIPTS) FORCE
	$(call stamp)

$(PART_DIR)/results/6_final.odb: $(PART_DIR)/stamps/route
	$(call route_stage,$(PART_DIR),$(PART_CONFIG),$(PART_SDC),$(call macro_files,lef,$(PART_MACROS),.lef),$(PART_SHIFT_SDC))

$(PART_DIR)/results/6_final.gds: $(PART_DIR)/results/6_final.odb
	$(call flow_call,$(PART_DIR),$(PART_CONFIG)) do-gds

# timing views and abstract of the routed partition, one session a corner;
# PART_VIEW_STAGE=3_place gives views of the placement for a quick top
PART_VIEW_STAGE ?= 6_final
PART_VIEWS := $(PART_DIR)/results/$(PART).lef $(foreach c,slow fast typ,$(PART_DIR)/results/$(PART)_$(c).lib)

part-abstract: $(PART_VIEWS)

# The views are written with scan_en free, so that they carry its checks at
# the partition's pin for the top's mode capture; in func the top holds the
# pin at 0 as this level does.
PART_VIEW_SDC := constraints/$(PART).views.sdc

$(PART_DIR)/stamps/abstract: $(PART_DIR)/results/$(PART_VIEW_STAGE).odb flow/abstract.tcl $(PART_SDC) $(PART_VIEW_SDC) \
		$(wildcard $(PART_DIR)/results/$(PART_VIEW_STAGE)_*.spef) FORCE
	$(call stamp,$(PART_VIEW_STAGE))

$(PART_VIEWS) &: $(PART_DIR)/stamps/abstract
	for corner in slow fast typ; do \
		$(call flow_call,$(PART_DIR),$(PART_CONFIG)) SDC_FILE=$(abspath $(PART_SDC)) \
			VIEW_SDC=$(abspath $(PART_VIEW_SDC)) ABSTRACT_SOURCE=$(PART_VIEW_STAGE) CORNERS=$$corner \
			run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# top

TOP := sct_top
TOP_DIR ?= build/$(TOP)
TOP_CONFIG := flow/$(TOP)/config.mk
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_RTL := $(RTL_DIR)/sct_pkg.sv $(RTL_DIR)/$(TOP).sv
TOP_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/results/2_floorplan.odb
top-place: $(TOP_DIR)/results/3_place.odb

$(TOP_DIR)/stamps/synth: $(RTL) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_VIEWS) \
		$(PART_DIR)/results/$(PART)_slow.lib FORCE
	$(call stamp,$(THREADS))

$(TOP_NETLIST): $(TOP_DIR)/stamps/synth
	$(call run_synthesis,$(TOP),$(TOP_DIR)/synth,$(TOP_RTL),$(TOP_SDC),\
		$(SLOW_LIB) $(call macro_libs,$(TOP_MACROS),_slow_1p08V_125C.lib) \
		$(abspath $(PART_DIR)/results/$(PART)_slow.lib),\
		$(call macro_files,lef,$(TOP_MACROS),.lef) $(abspath $(PART_DIR)/results/$(PART).lef),$(PART))

$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(FLOOR_SCRIPTS) $(SRAM_VIEWS) \
		$(wildcard flow/$(TOP)/*.tcl) $(PART_VIEWS) FORCE
	$(call stamp)

$(TOP_DIR)/results/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call floorplan_stage,$(TOP_DIR),$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/stamps/place: $(TOP_DIR)/results/2_floorplan.odb flow/$(TOP)/place.mk \
		$(PLACE_SCRIPTS) $(PART_VIEWS) FORCE
	$(call stamp)

$(TOP_DIR)/results/3_place.odb: $(TOP_DIR)/stamps/place
	$(call place_stage,$(TOP_DIR),$(TOP_CONFIG),$(TOP_SDC),\
		$(call macro_files,lef,$(TOP_MACROS),.lef) $(abspath $(PART_DIR)/results/$(PART).lef))

top-cts: $(TOP_DIR)/results/4_cts.odb
top-route: $(TOP_DIR)/results/6_final.odb
top-gds: $(TOP_DIR)/results/6_final.gds

# The top's tree stage also repairs scan_en's setup under the capture
# constraints, which the functional and shift ones hold at a constant; the
# partition's stage does not, so that the released partition stays as it was.
TOP_FROZEN_CAPTURE_SDC := constraints/$(TOP).capture.sdc
CAPTURE_SETUP_MARGIN := 1.0

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/results/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/$(TOP).crossings.sdc \
		$(TOP_FROZEN_CAPTURE_SDC) flow/capture_setup_rev3.tcl \
		$(TOP_CONFIG) flow/platform.mk $(CTS_SCRIPTS) $(wildcard flow/$(TOP)/clock_*.tcl) $(PART_VIEWS) FORCE
	$(call stamp,$(CLOCK_SKEW_LIMIT) $(CAPTURE_SETUP_MARGIN))

$(TOP_DIR)/results/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call cts_stage,$(TOP_DIR),$(TOP_CONFIG),$(TOP_SDC),$(TOP_SHIFT_SDC),$(TOP_FROZEN_CAPTURE_SDC))

$(TOP_DIR)/stamps/route: $(TOP_DIR)/results/4_cts.odb $(TOP_CONFIG) flow/platform.mk $(ROUTE_SCRIPTS) $(wildcard flow/$(TOP)/route_*.tcl) \
		$(PART_VIEWS) FORCE
	$(call stamp)

$(TOP_DIR)/results/6_final.odb: $(TOP_DIR)/stamps/route
	$(call route_stage,$(TOP_DIR),$(TOP_CONFIG),$(TOP_SDC),\
		$(call macro_files,lef,$(TOP_MACROS),.lef) $(abspath $(PART_DIR)/results/$(PART).lef),$(TOP_SHIFT_SDC))

$(TOP_DIR)/results/6_final.gds: $(TOP_DIR)/results/6_final.odb $(PART_DIR)/results/6_final.gds
	$(call flow_call,$(TOP_DIR),$(TOP_CONFIG)) do-gds

# the kit's wide-line spacing on TopMetal2 (TM2.bR), measured on the top's grid
.PHONY: top-check-grid
top-check-grid: $(TOP_DIR)/results/6_final.odb
	CHECK_DB=$(TOP_DIR)/results/6_final.odb CHECK_LAYER=TopMetal2 CHECK_WIDE=5 CHECK_SPACING=5 CHECK_RUN=50 \
	CHECK_REPORT=$(TOP_DIR)/reports/tm2_spacing.rpt $(call run_pnr,flow/check_wide_spacing.tcl,$(TOP_DIR)/logs/tm2_spacing.log)
	tail -1 $(TOP_DIR)/reports/tm2_spacing.rpt

# the same rule on the top's GDS, with the partitions' layouts merged in
PYTHON_EXE ?= python3
.PHONY: top-check-gds
top-check-gds: $(TOP_DIR)/results/6_final.gds
	$(PYTHON_EXE) scripts/check_tm2_gds.py $(TOP_DIR)/results/6_final.gds --layer 134/0 --wide 5 --spacing 5 --run 50

# floorplan and scan targets held against the placed design

.PHONY: part-check-floorplan top-check-floorplan
part-check-floorplan: $(PART_DIR)/results/3_place.odb
	python3 scripts/check_floorplan.py --level $(PART) --build $(PART_DIR) --config $(PART_CONFIG)

top-check-floorplan: $(TOP_DIR)/results/3_place.odb
	python3 scripts/check_floorplan.py --level $(TOP) --build $(TOP_DIR) --config $(TOP_CONFIG)

FORCE:

# the whole sign-off: the frozen levels, the kit update by ECO on them and
# revision 3's two levels, built with their hand-off views and the figures
# of the integration notes, the project's own checks beside the sign-off
# runs, and last the notes' sign-off figures held to the reports. Revision 2
# is not handed over; its metal-only stage runs as at commit 00c4fd8.
SIGNOFF_LEVELS := $(PART) $(TOP) $(PART)_eco $(TOP)_eco $(PART)_rev3 $(TOP)_rev3
REV3_SIGNOFF_LEVELS := $(PART)_rev3 $(TOP)_rev3

.PHONY: signoff signoff-runs signoff-checks frozen-checks
signoff:
	$(MAKE) --no-print-directory gds eco
	$(MAKE) --no-print-directory rev3
	$(MAKE) --no-print-directory handoff
	status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-runs signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-figures || status=1; \
	exit $$status

# one sign-off at a time, each partition before its top; a failed run does
# not stop the ones after it, and fails the target at the end. Each run
# renews its record, and a level with nothing pending is then run again at
# the release bars, which compare with that record. A release run writes to
# its own folder, since the top's levels check reads the partition's report.
signoff-runs:
	status=0; \
	for config in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$config.toml --record || status=1; \
		if grep -q "^$$config:" signoff/pending; then \
			echo "release of $$config not run: items pending"; \
		else \
			signoff run signoff/$$config.toml --release --out build/signoff/$$config.release || status=1; \
		fi; \
	done; \
	exit $$status

signoff-checks:
	$(MAKE) --no-print-directory -k released-layouts frozen-checks eco-checks antenna-strict power-sources rev3-checks rev3-macro-clocks rev3-macro-clock-probe rev3-tree-probe rev3-scan-enable-probe rev3-proofs rev3-rtl-equiv rev3-proof-probes \
		proof-open-probe rev3-trace signoff-figure-probes

# the partition's frozen and kit-update layouts rebuild byte for byte: each
# routed DEF against its SHA-256 from the release 1.2 run, recorded with that
# run's sign-off figures; no mend reached the partition's RTL
RELEASED_LEVELS := $(PART) $(PART)_eco
RELEASE_RECORD := runs/release12.json

.PHONY: released-layouts
released-layouts:
	python3 scripts/released.py check $(RELEASE_RECORD) --level $(RELEASED_LEVELS)

# the tops' IR feed points in their sign-off configurations, held to the
# TopMetal2 line ends of each layout
.PHONY: power-sources
power-sources:
	for level in $(TOP) $(TOP)_eco; do \
		python3 scripts/ir_sources.py build/$$level/results/6_final.def --config signoff/$$level.toml --check || exit 1; \
	done

frozen-checks:
	python3 scripts/check_route.py --level $(PART) --build $(PART_DIR)
	python3 scripts/check_route.py --level $(TOP) --build $(TOP_DIR)
	$(MAKE) --no-print-directory check-floorplan top-check-grid top-check-gds scan-check reset-check equiv flat-timing spare-check

# spares held to the plan that the spare stage wrote; after the kit update
# they must stand as in the frozen layout
.PHONY: spare-check eco-spare-check
spare-check:
	python3 scripts/check_spares.py --level $(PART) --def $(PART_DIR)/results/6_final.def --config $(PART_CONFIG) \
		--plan $(PART_DIR)/results/spares.txt
	python3 scripts/check_spares.py --level $(TOP) --def $(TOP_DIR)/results/6_final.def --config $(TOP_CONFIG) \
		--plan $(TOP_DIR)/results/spares.txt --lef $(PART_DIR)/results/$(PART).lef

eco-spare-check:
	python3 scripts/check_spares.py --level $(PART) --def $(PART_ECO_DIR)/results/6_final.def --config $(PART_CONFIG) \
		--plan $(PART_DIR)/results/spares.txt --frozen $(PART_DIR)/results/6_final.def
	python3 scripts/check_spares.py --level $(TOP) --def $(TOP_ECO_DIR)/results/6_final.def --config $(TOP_CONFIG) \
		--plan $(TOP_DIR)/results/spares.txt --lef $(PART_ECO_DIR)/results/$(PART).lef --frozen $(TOP_DIR)/results/6_final.def

# antennas at the partitions' edges, by the kit's deck with the diode test
# made per net: the kit's deck counts a net as protected when a diffusion
# joins it through any metal, which hides the partitions' inputs at the top.
# The deck takes a relative report path from the layout's folder.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_DIR := build/checks/antenna

.PHONY: antenna-strict antenna-$(TOP) antenna-$(TOP)_eco antenna-$(TOP)_rev2
antenna-strict: antenna-$(TOP) antenna-$(TOP)_eco

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK_DIR)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_DECK_DIR)'|" $< > $@.new
	test "$$(grep -c "area(d) > 0.16 ? 0 : area" $@.new)" = 1
	test "$$(grep -c "put('has_diode', 0)" $@.new)" = 1
	mv $@.new $@

antenna-$(TOP) antenna-$(TOP)_eco antenna-$(TOP)_rev2: antenna-%: $(ANTENNA_DIR)/strict.drc build/%/results/6_final.gds
	rm -f $(ANTENNA_DIR)/$*.lyrdb $(ANTENNA_DIR)/$*.log
	klayout -b -r $< -rd input=$(abspath build/$*/results/6_final.gds) -rd topcell=$(TOP) -rd threads=$(ANTENNA_THREADS) \
		-rd report=$(abspath $(ANTENNA_DIR)/$*.lyrdb) -rd log=$(abspath $(ANTENNA_DIR)/$*.log) > $(ANTENNA_DIR)/$*.out 2>&1
	python3 scripts/check_antenna.py $(ANTENNA_DIR)/$*.lyrdb --log $(ANTENNA_DIR)/$*.log

# checks run on every landing; the last line counts them
.PHONY: ci
ci:
	scripts/ci.sh

# scan shift through every chain of the routed netlists, and the four-state
# reset simulation of the RTL and the synthesized netlists

include tools/sim.mk

CHECK_DIR := build/checks
SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/platform.mk)

.PHONY: scan-check part-scan-check top-scan-check reset-check part-reset-check top-reset-check
scan-check: part-scan-check top-scan-check
reset-check: part-reset-check top-reset-check

part-scan-check:
	python3 scripts/scan_shift.py --top $(PART) --netlist $(PART_DIR)/results/6_final.v \
		--spare-prefix $(SPARE_PREFIX) --work $(CHECK_DIR)/$(PART)/scan_shift --simulate '$(SIM_RUN)'

top-scan-check:
	python3 scripts/scan_shift.py --top $(TOP) --netlist $(TOP_DIR)/results/6_final.v $(PART_DIR)/results/6_final.v \
		--spare-prefix $(SPARE_PREFIX) --work $(CHECK_DIR)/$(TOP)/scan_shift --simulate '$(SIM_RUN)' \
		--notes views/$(notdir $(TOP_DIR))_figures.rst

part-reset-check:
	python3 scripts/reset_x.py --top $(PART) --rtl $(RTL_DIR) --work $(CHECK_DIR)/$(PART)/reset_rtl --simulate '$(SIM_RUN)'
	python3 scripts/reset_x.py --top $(PART) --netlist $(PART_NETLIST) \
		--work $(CHECK_DIR)/$(PART)/reset_synth --simulate '$(SIM_RUN)'

top-reset-check:
	python3 scripts/reset_x.py --top $(TOP) --rtl $(RTL_DIR) --work $(CHECK_DIR)/$(TOP)/reset_rtl --simulate '$(SIM_RUN)'
	python3 scripts/reset_x.py --top $(TOP) --netlist $(TOP_NETLIST) $(PART_NETLIST) \
		--work $(CHECK_DIR)/$(TOP)/reset_synth --simulate '$(SIM_RUN)'

# flat timing of both routed levels, with the partitions as modules of the top,
# one session of one thread for each corner and mode, four side by side. A
# session that fails leaves no report, which the check then names. Mode
# capture, which leaves scan_en free, must time it to every check it reaches.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_RUNS := slow_func slow_shift slow_capture fast_func fast_shift fast_capture
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)
FLAT_LIBS_slow := $(SLOW_LIB) $(call macro_libs,$(SRAMS),_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_libs,$(SRAMS),_fast_1p32V_m55C.lib)
flat_word = $(word $(1),$(subst _, ,$*))

.PHONY: flat-timing flat-reports
flat-timing:
	-$(MAKE) --no-print-directory -k -j 4 flat-reports
	python3 scripts/check_flat.py --level $(notdir $(TOP_DIR)) $(FLAT_REPORTS)

flat-reports: $(FLAT_REPORTS)

$(FLAT_REPORTS): THREADS = 1
$(FLAT_DIR)/%.rpt: $(SRAM_VIEWS) FORCE
	@mkdir -p $(@D)
	rm -f $@
	FLAT_CORNER=$(call flat_word,1) FLAT_MODE=$(call flat_word,2) FLAT_TOP=$(TOP) FLAT_PART=$(PART) \
	FLAT_LIBERTY='$(abspath $(FLAT_LIBS_$(call flat_word,1)))' FLAT_SDC=constraints/$(TOP).$(call flat_word,2).sdc \
	FLAT_TOP_RESULTS=$(TOP_DIR)/results FLAT_PART_RESULTS=$(PART_DIR)/results FLAT_REPORT=$@ \
	$(call run_pnr,flow/flat_timing.tcl,$(FLAT_DIR)/$*.log)

# equivalence of each level's last netlist with its RTL
.PHONY: equiv part-equiv top-equiv
equiv: part-equiv top-equiv
include tools/equiv.mk

# hand-off views

# Each level is handed off from its routed database as it stands: GDS, abstract,
# Liberty and SPEF per corner, netlist, and constraints per mode and corner.
# The databases are named by their absolute paths, which no flow rule makes,
# so that the hand-off never rebuilds a level; a missing one fails the target.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_RESULTS_$(PART) ?= $(PART_DIR)/results
HANDOFF_RESULTS_$(TOP) ?= $(TOP_DIR)/results
HANDOFF_RESULTS_$(PART)_eco ?= build/$(PART)_eco/results
HANDOFF_RESULTS_$(TOP)_eco ?= build/$(TOP)_eco/results
HANDOFF_RESULTS_$(TOP)_rev2 ?= build/$(TOP)_rev2/results
STA_EXE ?= sta

$(HANDOFF_DIR)/%: THREADS = $(HANDOFF_THREADS)

HANDOFF_CELLS_slow := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C

# Liberty of a level at a corner: $(1) hand-off folder, $(2) corner; the top
# takes its partitions by the views handed off beside it, revision 2 those
# after the kit update
handoff_part_folder = $(subst $(TOP),$(PART),$(subst _rev2,_eco,$(1)))
handoff_liberty = $(HANDOFF_CELLS_$(2)) \
	$(if $(findstring $(TOP),$(1)),\
		$(call macro_libs,$(TOP_MACROS),_$(HANDOFF_SRAM_$(2)).lib) \
		$(abspath $(HANDOFF_DIR)/$(call handoff_part_folder,$(1))/$(PART)_$(2).lib),\
		$(call macro_libs,$(PART_MACROS),_$(HANDOFF_SRAM_$(2)).lib))
handoff_design = $(if $(findstring $(TOP),$(1)),$(TOP),$(PART))
handoff_results = $(abspath $(HANDOFF_RESULTS_$(1)))

# $(1) hand-off folder, $(2) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2).spef: $(call handoff_results,$(1))/6_final_$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).lef \
		$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v) &: \
		$(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final_$(2).spef \
		constraints/$(call handoff_design,$(1)).func.sdc flow/handoff_views.tcl $(SRAM_VIEWS) \
		$(filter $(abspath $(HANDOFF_DIR))/%,$(call handoff_liberty,$(1),$(2)))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	rm -f $$@
	HANDOFF_CORNER=$(2) HANDOFF_DESIGN=$(call handoff_design,$(1)) HANDOFF_LIBERTY='$(call handoff_liberty,$(1),$(2))' \
	HANDOFF_DB=$(call handoff_results,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(1))/6_final_$(2).spef \
	HANDOFF_SDC=$(abspath constraints/$(call handoff_design,$(1)).func.sdc) \
	HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2).lib \
	$(if $(filter slow,$(2)),HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).lef \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v) \
	$$(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_DIR)/$(1)/logs/views_$(2).log)
	test -s $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2).lib
endef

# $(1) hand-off folder, $(2) mode, $(3) corner; the budgets are resolved in
# the open timer that sign-off times the constraints in, on the handed-off
# netlist, since the router's mean clock arrival took another register as
# reference (6 ps apart on the partition)
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v \
		$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef $(wildcard constraints/$(call handoff_design,$(1)).*.sdc) \
		flow/handoff_sdc.tcl $(SRAM_VIEWS) $(filter $(abspath $(HANDOFF_DIR))/%,$(call handoff_liberty,$(1),$(3)))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	rm -f $$@
	HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_DESIGN=$(call handoff_design,$(1)) \
	HANDOFF_LIBERTY='$(call handoff_liberty,$(1),$(3))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef \
	HANDOFF_SDC=$(abspath constraints/$(call handoff_design,$(1)).$(2).sdc) HANDOFF_OUT=$$@ \
	$(STA_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl \
		> $(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3).log 2>&1 || (tail -30 $(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3).log; exit 1)
	test -s $$@

# the written constraints read alone by the open timer on the handed-off
# netlist, against the level's own constraints in the same timer
$(HANDOFF_DIR)/$(1)/check/$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).sdc \
		$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef \
		flow/handoff_check.tcl scripts/compare_slack.py $(SRAM_VIEWS) \
		$(filter $(abspath $(HANDOFF_DIR))/%,$(call handoff_liberty,$(1),$(3)))
	@mkdir -p $$(@D)
	rm -f $$@
	CHECK_LIBERTY='$(call handoff_liberty,$(1),$(3))' CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v \
	CHECK_DESIGN=$(call handoff_design,$(1)) CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef \
	CHECK_OWN=1 CHECK_SDC=constraints/$(call handoff_design,$(1)).$(2).sdc CHECK_REPORT=$$(@D)/$(2)_$(3).own \
	$(STA_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $$(@D)/$(2)_$(3).own.log 2>&1
	CHECK_LIBERTY='$(call handoff_liberty,$(1),$(3))' CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v \
	CHECK_DESIGN=$(call handoff_design,$(1)) CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef \
	CHECK_OWN=0 CHECK_SDC=$$< CHECK_REPORT=$$(@D)/$(2)_$(3).handoff \
	$(STA_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $$(@D)/$(2)_$(3).handoff.log 2>&1
	python3 scripts/compare_slack.py --name '$(1) $(2) $(3)' --own $$(@D)/$(2)_$(3).own \
		--handoff $$(@D)/$(2)_$(3).handoff --log $$(@D)/$(2)_$(3).handoff.log > $$@.part || (cat $$@.part; exit 1)
	mv $$@.part $$@
	cat $$@
endef

# $(1) hand-off folder
define handoff_level
$(call handoff_results,$(1))/%:
	@echo "$$@ is missing: the level's flow (make gds) or ECO (make eco) must run first"
	@exit 1

$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).gds: $(call handoff_results,$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(1),$(mode),$(corner)))))

HANDOFF_FILES_$(1) := $(foreach name,.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)),\
	$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))$(name)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/check/$(mode)_$(corner).txt))
endef

$(foreach folder,$(PART) $(TOP) $(PART)_eco $(TOP)_eco $(TOP)_rev2,$(eval $(call handoff_level,$(folder))))

# joint-detector pin order and black box of the top, held equal to the
# committed copies in views/; the ECO keeps every pin in place, so its views
# must match them too
VIEW_FILES := $(TOP)_jd_pins.txt $(TOP)_bb.v
HANDOFF_RTL_$(TOP) := rtl
HANDOFF_RTL_$(TOP)_eco := rtl
HANDOFF_RTL_$(TOP)_rev2 := $(REV2_BASE_RTL_DIR)

define handoff_views
$(HANDOFF_DIR)/$(1)/$(TOP)_jd_pins.txt: $(call handoff_results,$(1))/6_final.def scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< --design $(TOP) --prefix dec_ tap_ --output $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_bb.v: $(HANDOFF_RTL_$(1))/$(TOP).sv $(call handoff_results,$(1))/6_final.v scripts/blackbox.py
	@mkdir -p $$(@D)
	python3 scripts/blackbox.py --design $(TOP) --rtl $(HANDOFF_RTL_$(1))/$(TOP).sv \
		--netlist $(call handoff_results,$(1))/6_final.v --output $$@

.PHONY: views-$(1)
views-$(1): $(foreach file,$(VIEW_FILES),$(HANDOFF_DIR)/$(1)/$(file))
	@for file in $(VIEW_FILES); do \
		cmp $(HANDOFF_DIR)/$(1)/$$$$file views/$$$$file || \
			{ echo "views/$$$$file differs from the one rebuilt from $(1) (make views-update copies revision 3's)"; exit 1; }; \
	done
	@echo "views/ equal to the views rebuilt from $(1)"
endef

$(foreach folder,$(TOP) $(TOP)_eco $(TOP)_rev2,$(eval $(call handoff_views,$(folder))))

# make handoff hands over the frozen levels, the kit update and, below with
# revision 3, revision 3's two levels; revision 2's views are made by
# handoff-rev2
.PHONY: handoff handoff-frozen handoff-eco handoff-rev2 views views-update
handoff: handoff-frozen handoff-eco

handoff-frozen: $(HANDOFF_FILES_$(PART)) $(HANDOFF_FILES_$(TOP)) views-$(TOP)

handoff-eco: $(HANDOFF_FILES_$(PART)_eco) $(HANDOFF_FILES_$(TOP)_eco) views-$(TOP)_eco

# revision 2 is the top alone, over the partition views after the kit update
handoff-rev2: $(HANDOFF_FILES_$(PART)_eco) $(HANDOFF_FILES_$(TOP)_rev2) views-$(TOP)_rev2

views: views-$(TOP)_rev3

views-update: $(foreach file,$(VIEW_FILES),$(HANDOFF_DIR)/$(TOP)_rev3/$(file))
	@mkdir -p views
	cp $^ views/

# kit update

# The update is taken by ECO on each frozen routed level, in folders of its
# own, so that the frozen flow above rebuilds exactly as before.
KIT_UPDATE_DIR := build/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,dont_use.txt replace.txt stronger.txt setRC.tcl \
	rcx_patterns.max.rules rcx_patterns.nom.rules rcx_patterns.min.rules)
KIT_STDCELL_LIBS := $(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(c).lib)
PART_ECO_DIR := build/$(PART)_eco
TOP_ECO_DIR := build/$(TOP)_eco

.PHONY: kit-update eco part-eco top-eco check-banned
kit-update: $(KIT_UPDATE_FILES)
eco: part-eco top-eco
part-eco: $(PART_ECO_DIR)/results/6_final.gds
top-eco: $(TOP_ECO_DIR)/results/6_final.gds

$(KIT_UPDATE_DIR)/stamp: scripts/kit_update.py $(KIT_STDCELL_LIBS) $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl FORCE
	$(call stamp)

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE_DIR)/stamp
	python3 scripts/kit_update.py --out $(KIT_UPDATE_DIR)

# Hold is repaired to a margin, because sign-off times it on its own
# extraction and port budgets: after a repair to 0, the top's hold from its
# input ports came out at 2 ps there.
KIT_ECO_HOLD_MARGIN ?= 0.05
# Register clock pins are held to 150 ps at the typical corner, where the
# leaves run at 0.78 of their slow-corner slew; the ECO times slow and fast
# only, so it mends leaves over 180 ps at the slow corner.
KIT_ECO_CLOCK_SLEW ?= 0.18

# the ECO of one level: $(1) ECO folder, $(2) configuration, $(3) frozen
# results, $(4) partition views for the router
define kit_eco_stage
	rm -f $(1)/results/6_final.*
	$(call flow_call,$(1),$(2)) BLOCK_VIEW_DIR=$(abspath $(4)) KIT_ECO_SOURCE=$(abspath $(3)) \
		KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) KIT_ECO_HOLD_MARGIN=$(KIT_ECO_HOLD_MARGIN) \
		KIT_ECO_CLOCK_SLEW=$(KIT_ECO_CLOCK_SLEW) ESTIMATE_RULES=$(abspath $(KIT_UPDATE_DIR)/rcx_patterns.nom.rules) \
		run RUN_SCRIPT=$(abspath flow/kit_eco.tcl) RUN_LOG_NAME_STEM=6_kit_eco
	test -s $(1)/results/6_final.def
	$(call flow_call,$(1),$(2)) BLOCK_VIEW_DIR=$(abspath $(4)) do-gds
	cat $(1)/reports/kit_eco_summary.txt
endef

$(PART_ECO_DIR)/stamps/eco: $(PART_DIR)/results/6_final.odb $(PART_DIR)/results/6_final.gds $(PART_CONFIG) flow/platform.mk \
		flow/kit_eco.tcl flow/via_resistance.tcl $(KIT_UPDATE_FILES) $(ESTIMATE_FILES) $(SRAM_VIEWS) FORCE
	$(call stamp,$(KIT_ECO_HOLD_MARGIN) $(KIT_ECO_CLOCK_SLEW))

$(PART_ECO_DIR)/results/6_final.gds: $(PART_ECO_DIR)/stamps/eco
	$(call kit_eco_stage,$(PART_ECO_DIR),$(PART_CONFIG),$(PART_DIR)/results,$(PART_DIR)/results)

# the ECO partition's views, one session a corner, as for the frozen one
PART_ECO_VIEWS := $(PART_ECO_DIR)/results/$(PART).lef $(foreach c,slow fast typ,$(PART_ECO_DIR)/results/$(PART)_$(c).lib)

$(PART_ECO_DIR)/stamps/abstract: $(PART_ECO_DIR)/results/6_final.gds flow/abstract.tcl $(PART_SDC) $(PART_VIEW_SDC) FORCE
	$(call stamp)

$(PART_ECO_VIEWS) &: $(PART_ECO_DIR)/stamps/abstract
	for corner in slow fast typ; do \
		$(call flow_call,$(PART_ECO_DIR),$(PART_CONFIG)) SDC_FILE=$(abspath $(PART_SDC)) \
			VIEW_SDC=$(abspath $(PART_VIEW_SDC)) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
			run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

$(TOP_ECO_DIR)/stamps/eco: $(TOP_DIR)/results/6_final.odb $(TOP_DIR)/results/6_final.gds $(TOP_CONFIG) flow/platform.mk \
		flow/kit_eco.tcl flow/via_resistance.tcl $(KIT_UPDATE_FILES) $(ESTIMATE_FILES) $(SRAM_VIEWS) $(PART_ECO_VIEWS) FORCE
	$(call stamp,$(KIT_ECO_HOLD_MARGIN) $(KIT_ECO_CLOCK_SLEW))

$(TOP_ECO_DIR)/results/6_final.gds: $(TOP_ECO_DIR)/stamps/eco
	$(call kit_eco_stage,$(TOP_ECO_DIR),$(TOP_CONFIG),$(TOP_DIR)/results,$(PART_ECO_DIR)/results)

# no banned cell may be left at either level
check-banned: $(KIT_UPDATE_DIR)/dont_use.txt
	python3 scripts/check_banned.py --dont-use $(KIT_UPDATE_DIR)/dont_use.txt \
		$(PART):$(PART_ECO_DIR)/results/6_final.def $(TOP):$(TOP_ECO_DIR)/results/6_final.def

# the project's own checks on the ECO databases: no banned cell, macros and
# pins in place, TopMetal2 spacing, scan shift, the four-state reset
# simulation of the final netlists, equivalence with the RTL and flat timing
# across the hierarchy
.PHONY: eco-checks eco-reset-check
ECO_CHECK_DIR := $(CHECK_DIR)/eco

eco-checks: check-banned eco-spare-check
	python3 scripts/check_floorplan.py --level $(PART) --build $(PART_DIR) --config $(PART_CONFIG) \
		--def $(PART_ECO_DIR)/results/6_final.def
	python3 scripts/check_floorplan.py --level $(TOP) --build $(TOP_DIR) --config $(TOP_CONFIG) \
		--def $(TOP_ECO_DIR)/results/6_final.def
	$(PYTHON_EXE) scripts/check_tm2_gds.py $(TOP_ECO_DIR)/results/6_final.gds --layer 134/0 --wide 5 --spacing 5 --run 50
	$(MAKE) --no-print-directory scan-check eco-reset-check equiv flat-timing \
		PART_DIR=$(PART_ECO_DIR) TOP_DIR=$(TOP_ECO_DIR) CHECK_DIR=$(ECO_CHECK_DIR) ECO_CHECK_DIR=$(ECO_CHECK_DIR)

eco-reset-check:
	python3 scripts/reset_x.py --top $(PART) --netlist $(PART_ECO_DIR)/results/6_final.v \
		--work $(ECO_CHECK_DIR)/$(PART)/reset_final --simulate '$(SIM_RUN)'
	python3 scripts/reset_x.py --top $(TOP) --netlist $(TOP_ECO_DIR)/results/6_final.v $(PART_ECO_DIR)/results/6_final.v \
		--work $(ECO_CHECK_DIR)/$(TOP)/reset_final --simulate '$(SIM_RUN)'

# pictures of the ECO layouts, as the route stage draws the frozen ones
.PHONY: eco-pictures
eco-pictures: $(PART_ECO_DIR)/reports/route.png $(TOP_ECO_DIR)/reports/route.png

$(PART_ECO_DIR)/reports/route.png: $(PART_ECO_DIR)/results/6_final.gds flow/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(SC_LEF) $(call macro_files,lef,$(PART_MACROS),.lef)' \
	PICTURE_DEF=$(PART_ECO_DIR)/results/6_final.def PICTURE_FILE=$@ \
	$(call run_view,flow/picture.tcl,$(PART_ECO_DIR)/logs/picture_route.log)

$(TOP_ECO_DIR)/reports/route.png: $(TOP_ECO_DIR)/results/6_final.gds flow/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(SC_LEF) $(call macro_files,lef,$(TOP_MACROS),.lef) $(abspath $(PART_ECO_DIR)/results/$(PART).lef)' \
	PICTURE_DEF=$(TOP_ECO_DIR)/results/6_final.def PICTURE_FILE=$@ \
	$(call run_view,flow/picture.tcl,$(TOP_ECO_DIR)/logs/picture_route.log)

# metal-only change

# A change made with spares alone, on a routed level: the patch is applied in
# a scratch session, only the nets it touches are routed, and their wiring is
# spliced into the layout; $(1) folder, $(2) configuration, $(3) the routed
# level's results, $(4) patch, $(5) partition views
define metal_eco_stage
	rm -rf $(1)/results $(1)/reports $(1)/logs
	mkdir -p $(1)/results
	$(call flow_call,$(1),$(2)) BLOCK_VIEW_DIR=$(abspath $(5)) METAL_ECO_SOURCE=$(abspath $(3)) \
		METAL_ECO_PATCH=$(abspath $(4)) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=7_metal_eco
	python3 scripts/metal_splice.py --source $(3)/6_final.def --patched $(1)/results/metal_patched.def \
		--routed $(1)/results/metal_routed.def --nets $(1)/results/metal_nets.txt --out $(1)/results/6_final.def
	$(call flow_call,$(1),$(2)) BLOCK_VIEW_DIR=$(abspath $(5)) METAL_ECO_SOURCE=$(abspath $(3)) \
		KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) ESTIMATE_RULES=$(abspath $(KIT_UPDATE_DIR)/rcx_patterns.nom.rules) \
		METAL_ECO_CLOCK_SLEW=$(KIT_ECO_CLOCK_SLEW) run RUN_SCRIPT=$(abspath flow/metal_final.tcl) RUN_LOG_NAME_STEM=7_metal_final
	$(call flow_call,$(1),$(2)) BLOCK_VIEW_DIR=$(abspath $(5)) do-gds
	cat $(1)/reports/metal_eco_summary.txt
endef

# the trial of the stage on copies of the levels after the kit update, with a
# logic-neutral patch; it is signed off by its own configurations and never
# released
METAL_TRIAL := eco/metal_trial
PART_METAL_DIR := build/$(PART)_metal
TOP_METAL_DIR := build/$(TOP)_metal

.PHONY: metal-trial part-metal-trial top-metal-trial
metal-trial: part-metal-trial top-metal-trial

part-metal-trial: $(PART_ECO_DIR)/results/6_final.gds
	$(call metal_eco_stage,$(PART_METAL_DIR),$(PART_CONFIG),$(PART_ECO_DIR)/results,$(METAL_TRIAL)/$(PART).patch,$(PART_ECO_DIR)/results)

top-metal-trial: $(TOP_ECO_DIR)/results/6_final.gds
	$(call metal_eco_stage,$(TOP_METAL_DIR),$(TOP_CONFIG),$(TOP_ECO_DIR)/results,$(METAL_TRIAL)/$(TOP).patch,$(PART_ECO_DIR)/results)

# what the trial's sign-off can't judge: equivalence of both changed levels
# with the RTL, and flat timing of the changed top over the partitions that
# its sign-off configuration takes, those after the kit update unless a fix
# changes them too (METAL_FLAT_PART_DIR=$(PART_METAL_DIR)); both modes and
# corners, core clock insertion and skew against the specification's limits
METAL_CHECK_DIR := build/checks/metal
METAL_FLAT_PART_DIR ?= $(PART_ECO_DIR)
.PHONY: metal-trial-checks
metal-trial-checks:
	$(MAKE) --no-print-directory equiv PART_DIR=$(PART_METAL_DIR) TOP_DIR=$(TOP_METAL_DIR) CHECK_DIR=$(METAL_CHECK_DIR)
	$(MAKE) --no-print-directory flat-timing PART_DIR=$(METAL_FLAT_PART_DIR) TOP_DIR=$(TOP_METAL_DIR) CHECK_DIR=$(METAL_CHECK_DIR)

# the antenna report that the metal-only stage parses, probed in memory on
# the partition after the kit update: a long driverless wire on a spare input
# must be named in it, and a short one not
.PHONY: antenna-probe
antenna-probe: $(PART_ECO_DIR)/results/6_final.gds
	@mkdir -p $(METAL_CHECK_DIR)/antenna_probe
	for probe in 900:violation 20:clean; do \
		ANTENNA_PROBE_DB=$(PART_ECO_DIR)/results/6_final.odb ANTENNA_PROBE_INST=spare_c14_inv_2_0 \
		ANTENNA_PROBE_LENGTH=$${probe%%:*} ANTENNA_PROBE_EXPECT=$${probe##*:} \
		ANTENNA_PROBE_REPORT=$(METAL_CHECK_DIR)/antenna_probe/$${probe%%:*}.log \
		$(PNR_EXE) -no_init -threads 1 -exit flow/antenna_probe.tcl > $(METAL_CHECK_DIR)/antenna_probe/$${probe%%:*}.out 2>&1 || \
			{ tail -5 $(METAL_CHECK_DIR)/antenna_probe/$${probe%%:*}.out; exit 1; }; \
		grep '^antenna probe' $(METAL_CHECK_DIR)/antenna_probe/$${probe%%:*}.out; \
	done

# the released layouts' RTL

# rtl/ with the mends after release 1.2 taken out, and revision 2's RTL patch
# on that, for the released levels' synthesis and checks; the benches, the
# revision-3 proofs and the register traces read the mended rtl/
REV2_BASE_RTL_DIR := $(BASE_SRC)/rev2/rtl

.PHONY: base-src base-patch
base-src: $(BASE_SRC)/applied

$(BASE_SRC)/stamps/src: $(BASE)/rtl.patch $(REV2)/rtl.patch $(wildcard rtl/*.sv) FORCE
	$(call stamp)

$(BASE_SRC)/applied: $(BASE_SRC)/stamps/src
	rm -rf $(BASE_RTL_DIR) $(REV2_BASE_RTL_DIR)
	mkdir -p $(BASE_SRC) $(dir $(REV2_BASE_RTL_DIR))
	cp -r rtl $(BASE_SRC)/
	patch -d $(BASE_SRC) -p1 --no-backup-if-mismatch --quiet < $(BASE)/rtl.patch
	cp -r $(BASE_RTL_DIR) $(REV2_BASE_RTL_DIR)
	patch -d $(dir $(REV2_BASE_RTL_DIR)) -p1 --no-backup-if-mismatch --quiet < $(REV2)/rtl.patch
	touch $@

$(BASE_RTL_DIR)/%.sv $(REV2_BASE_RTL_DIR)/%.sv: $(BASE_SRC)/applied ;

# the patch is rtl/ back to release 1.2, written from the repository's history
base-patch:
	{ echo 'rtl/ as released in 1.2 (commit $(RELEASE_12)), from the mended rtl/; written by make base-patch'; \
	  git diff -R $(RELEASE_12) -- rtl; } > $(BASE)/rtl.patch

# revision 2

# The revision's RTL, model and bench are the patches in eco/rev2 applied to
# a copy of rtl/, model/, tb/ and tests/, so that revision 1 rebuilds as
# released. Its top is made from the top after the kit update by the
# metal-only stage alone.
REV2_PATCHES := $(REV2)/rtl.patch $(wildcard $(REV2)/model.patch) $(wildcard $(REV2)/bench.patch)
TOP_REV2_DIR := build/$(TOP)_rev2

.PHONY: rev2-src rev2-synth rev2
rev2-src: $(REV2_SRC)/applied

build/rev2/stamps/src: $(REV2_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv) $(shell find tests -type f) FORCE
	$(call stamp)

$(REV2_SRC)/applied: build/rev2/stamps/src
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r rtl model tb tests $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
		patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# synthesis of the patched RTL against the frozen partition's views, as the
# frozen top was synthesized, so that the two netlists differ by the change;
# the views are made here from rtl/, and the call below takes them as they are
rev2-synth: $(BASE_SRC)/applied $(PART_VIEWS)
	$(MAKE) --no-print-directory top-synth RTL_DIR=$(REV2_BASE_RTL_DIR) TOP_DIR=$(TOP_REV2_DIR) \
		-o $(PART_DIR)/results/$(PART)_slow.lib

# the revision-2 top: the patch of spare connections on the top after the
# kit update, by the metal-only stage
rev2: $(TOP_REV2_DIR)/results/6_final.gds

$(TOP_REV2_DIR)/stamps/metal: $(TOP_ECO_DIR)/results/6_final.gds $(REV2)/$(TOP).patch flow/metal_eco.tcl \
		flow/metal_final.tcl scripts/metal_splice.py $(TOP_CONFIG) flow/platform.mk $(KIT_UPDATE_FILES) \
		$(ESTIMATE_FILES) $(SRAM_VIEWS) $(PART_ECO_VIEWS) FORCE
	$(call stamp,$(KIT_ECO_CLOCK_SLEW))

$(TOP_REV2_DIR)/results/6_final.gds: $(TOP_REV2_DIR)/stamps/metal
	$(call metal_eco_stage,$(TOP_REV2_DIR),$(TOP_CONFIG),$(TOP_ECO_DIR)/results,$(REV2)/$(TOP).patch,$(PART_ECO_DIR)/results)

# the project's checks on the revision-2 top: equivalence with the patched
# RTL, scan shift with every used spare flip-flop on one chain of its clock,
# the four-state reset of the patched RTL, its synthesis and the routed
# netlist with the new ID read, flat timing over the partitions after the kit
# update, the spare check reading the patch, pins and macros in place,
# TopMetal2 spacing and banned cells; its antennas at the partitions' pins
# are checked with the other tops' (antenna-strict)
REV2_CHECK_DIR := $(CHECK_DIR)/rev2
REV2_ID := 0x53435402
REV2_RESET = python3 scripts/reset_x.py --top $(TOP) --expect-id $(REV2_ID) --simulate '$(SIM_RUN)'
REV2_SPARES = python3 scripts/check_spares.py --level $(TOP) --def $(TOP_REV2_DIR)/results/6_final.def \
	--config $(TOP_CONFIG) --plan $(TOP_DIR)/results/spares.txt --lef $(PART_ECO_DIR)/results/$(PART).lef \
	--frozen $(TOP_ECO_DIR)/results/6_final.def
REV2_SCAN = python3 scripts/scan_shift.py --top $(TOP) --spare-prefix $(SPARE_PREFIX) --simulate '$(SIM_RUN)'

.PHONY: rev2-checks rev2-equiv rev2-scan-check rev2-reset-check rev2-spare-check rev2-probes
rev2-checks: rev2-equiv rev2-scan-check rev2-reset-check rev2-spare-check
	python3 scripts/check_floorplan.py --level $(TOP) --build $(TOP_DIR) --config $(TOP_CONFIG) \
		--def $(TOP_REV2_DIR)/results/6_final.def --patch $(REV2)/$(TOP).patch
	$(PYTHON_EXE) scripts/check_tm2_gds.py $(TOP_REV2_DIR)/results/6_final.gds --layer 134/0 --wide 5 --spacing 5 --run 50
	python3 scripts/check_banned.py --dont-use $(KIT_UPDATE_DIR)/dont_use.txt $(TOP):$(TOP_REV2_DIR)/results/6_final.def
	$(MAKE) --no-print-directory flat-timing PART_DIR=$(PART_ECO_DIR) TOP_DIR=$(TOP_REV2_DIR) CHECK_DIR=$(REV2_CHECK_DIR)

rev2-equiv: rev2-synth
	$(MAKE) --no-print-directory top-equiv TOP_DIR=$(TOP_REV2_DIR) RTL_DIR=$(REV2_BASE_RTL_DIR)

rev2-scan-check:
	$(REV2_SCAN) --netlist $(TOP_REV2_DIR)/results/6_final.v $(PART_ECO_DIR)/results/6_final.v \
		--patch $(REV2)/$(TOP).patch --work $(REV2_CHECK_DIR)/scan_shift --notes views/$(TOP)_rev2_figures.rst

rev2-reset-check: rev2-synth
	$(REV2_RESET) --rtl $(REV2_BASE_RTL_DIR) --work $(REV2_CHECK_DIR)/reset_rtl
	$(REV2_RESET) --netlist $(TOP_REV2_DIR)/synth/$(TOP).v $(PART_NETLIST) --work $(REV2_CHECK_DIR)/reset_synth
	$(REV2_RESET) --netlist $(TOP_REV2_DIR)/results/6_final.v $(PART_ECO_DIR)/results/6_final.v \
		--work $(REV2_CHECK_DIR)/reset_final

rev2-spare-check:
	$(REV2_SPARES) --patch $(REV2)/$(TOP).patch

# where the revision's synthesized netlist differs from the frozen top's, the
# start of the mapping onto spares (run record "Revision 2 by metal only")
.PHONY: rev2-difference
rev2-difference: rev2-synth
	$(call run_difference,$(REV2_CHECK_DIR)/difference,$(TOP_DIR)/synth/$(TOP).v,$(TOP_REV2_DIR)/synth/$(TOP).v,$(TOP),\
		$(SLOW_LIB) $(call macro_libs,$(TOP_MACROS),_slow_1p08V_125C.lib) $(PART_DIR)/results/$(PART)_slow.lib,\
		core_clk link_clk hclk)

# each revision-2 check seen to fail on its fault: equivalence and the reset
# check pointed at revision 1, equivalence of a layout whose patch has the
# FREEZE multiplexer's inputs swapped, scan shift of a layout whose patch
# leaves the new hclk flip-flop's scan pins tied, and the spare check told
# that the patch is empty; the faulty layouts are made by the same stage
REV2_PROBE_DIR := $(REV2_CHECK_DIR)/probes

$(REV2_PROBE_DIR)/swapped.patch: $(REV2)/$(TOP).patch
	@mkdir -p $(@D)
	sed -e 's/^connect spare_c17_mux2_2_0 A0 /connect spare_c17_mux2_2_0 A9 /' \
		-e 's/^connect spare_c17_mux2_2_0 A1 /connect spare_c17_mux2_2_0 A0 /' \
		-e 's/^connect spare_c17_mux2_2_0 A9 /connect spare_c17_mux2_2_0 A1 /' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 2

$(REV2_PROBE_DIR)/scan_tied.patch: $(REV2)/$(TOP).patch
	@mkdir -p $(@D)
	grep -v -e '^connect spare_c17_sdfrbpq_1_0 SC[DE] ' -e ' SCD rev2_ctrl_freeze$$' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 3

# the checker reads no input through a link, so the probes take copies
define rev2_probe_level
	rm -rf $(1)/synth $(1)/results
	mkdir -p $(1)/results
	cp -r $(TOP_REV2_DIR)/synth $(1)/synth
	cp $(2) $(1)/results/6_final.v
endef

rev2-probes: rev2-synth $(REV2_PROBE_DIR)/swapped.patch $(REV2_PROBE_DIR)/scan_tied.patch
	$(call rev2_probe_level,$(REV2_PROBE_DIR)/rev1_rtl,$(TOP_REV2_DIR)/results/6_final.v)
	! $(MAKE) --no-print-directory top-equiv TOP_DIR=$(REV2_PROBE_DIR)/rev1_rtl RTL_DIR=$(BASE_RTL_DIR) \
		> $(REV2_PROBE_DIR)/equiv_rtl.log 2>&1
	grep -h '$(EQUIV_DIFFERS)' $(REV2_PROBE_DIR)/rev1_rtl/$(EQUIV_OUT)
	! $(REV2_RESET) --rtl $(BASE_RTL_DIR) --work $(REV2_PROBE_DIR)/reset_rtl > $(REV2_PROBE_DIR)/reset_rtl.log 2>&1
	grep -h 'ID reads 53435401' $(REV2_PROBE_DIR)/reset_rtl.log
	! $(REV2_SPARES) --patch /dev/null > $(REV2_PROBE_DIR)/spares_empty.log 2>&1
	grep -h '^FAIL  spare outputs and diodes open' $(REV2_PROBE_DIR)/spares_empty.log
	$(call metal_eco_stage,$(REV2_PROBE_DIR)/swapped_layout,$(TOP_CONFIG),$(TOP_ECO_DIR)/results,$(REV2_PROBE_DIR)/swapped.patch,$(PART_ECO_DIR)/results)
	$(call rev2_probe_level,$(REV2_PROBE_DIR)/swapped,$(REV2_PROBE_DIR)/swapped_layout/results/6_final.v)
	! $(MAKE) --no-print-directory top-equiv TOP_DIR=$(REV2_PROBE_DIR)/swapped RTL_DIR=$(REV2_BASE_RTL_DIR) \
		> $(REV2_PROBE_DIR)/equiv_swapped.log 2>&1
	grep -h '$(EQUIV_DIFFERS)' $(REV2_PROBE_DIR)/swapped/$(EQUIV_OUT)
	$(call metal_eco_stage,$(REV2_PROBE_DIR)/scan_tied,$(TOP_CONFIG),$(TOP_ECO_DIR)/results,$(REV2_PROBE_DIR)/scan_tied.patch,$(PART_ECO_DIR)/results)
	! $(REV2_SCAN) --netlist $(REV2_PROBE_DIR)/scan_tied/results/6_final.v $(PART_ECO_DIR)/results/6_final.v \
		--patch $(REV2_PROBE_DIR)/scan_tied.patch --work $(REV2_PROBE_DIR)/scan_shift > $(REV2_PROBE_DIR)/scan_tied.log 2>&1
	grep -h '^FAULT used spare spare_c17_sdfrbpq_1_0 is on 0 chains' $(REV2_PROBE_DIR)/scan_tied.log
	@echo "every revision-2 probe failed as it should"

# picture of revision 2, as the route stage draws the others
.PHONY: rev2-pictures
rev2-pictures: $(TOP_REV2_DIR)/reports/route.png

$(TOP_REV2_DIR)/reports/route.png: $(TOP_REV2_DIR)/results/6_final.gds flow/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(SC_LEF) $(call macro_files,lef,$(TOP_MACROS),.lef) $(abspath $(PART_ECO_DIR)/results/$(PART).lef)' \
	PICTURE_DEF=$(TOP_REV2_DIR)/results/6_final.def PICTURE_FILE=$@ \
	$(call run_view,flow/picture.tcl,$(TOP_REV2_DIR)/logs/picture_route.log)

# A top's views name its partition's Liberty by the absolute path, which no
# rule makes, so a top's view alone would stop; it is made by its own name.
$(abspath $(HANDOFF_DIR))/%.lib: $(HANDOFF_DIR)/%.lib ;

# integration figures

# Each handed-off top gets a table of the figures that its database gives,
# which the integration notes include: flat clock arrival at every corner in
# mode func, the port delays of its hand-off constraints, its scan chains, its
# contents and its revision, read over AHB-Lite in simulation of the handed-off
# netlist. The tables are built from the databases alone, so make signoff
# builds them ahead of the sign-offs, whose rebuilt check holds them equal to
# the copies in views/.
FIGURE_TOPS := $(TOP) $(TOP)_eco $(TOP)_rev2
FIGURE_FILES := $(foreach level,$(FIGURE_TOPS),$(HANDOFF_DIR)/$(level)/$(level)_figures.rst)
FLAT_LIBS_typ := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,$(SRAMS),_typ_1p20V_25C.lib)

# $(1) hand-off folder of a top
define handoff_figures
$(HANDOFF_DIR)/$(1)/figures/flat_%.rpt: $(call handoff_results,$(1))/6_final.v $(call handoff_results,$(1))/6_final_%.spef \
		$(call handoff_results,$(call handoff_part_folder,$(1)))/6_final.v \
		$(call handoff_results,$(call handoff_part_folder,$(1)))/6_final_%.spef \
		flow/flat_timing.tcl $(TOP_SDC) constraints/$(TOP).crossings.sdc $(SRAM_VIEWS)
	@mkdir -p $$(@D)
	rm -f $$@
	FLAT_CORNER=$$* FLAT_MODE=func FLAT_TOP=$(TOP) FLAT_PART=$(PART) FLAT_LIBERTY='$$(abspath $$(FLAT_LIBS_$$*))' \
	FLAT_SDC=$(TOP_SDC) FLAT_TOP_RESULTS=$(call handoff_results,$(1)) \
	FLAT_PART_RESULTS=$(call handoff_results,$(call handoff_part_folder,$(1))) FLAT_REPORT=$$@ \
	$$(call run_pnr,flow/flat_timing.tcl,$$(@D)/flat_$$*.log)

$(HANDOFF_DIR)/$(1)/$(1)_figures.rst: scripts/integration_figures.py scripts/scan_shift.py scripts/reset_x.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/figures/flat_$(corner).rpt) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(mode)_$(corner).sdc)) \
		$(HANDOFF_DIR)/$(1)/$(TOP).v $(HANDOFF_DIR)/$(call handoff_part_folder,$(1))/$(PART).v
	python3 scripts/integration_figures.py --level $(1) --design $(TOP) --flat $$(filter %.rpt,$$^) \
		--sdc $$(filter %.sdc,$$^) --netlist $(HANDOFF_DIR)/$(1)/$(TOP).v $(HANDOFF_DIR)/$(call handoff_part_folder,$(1))/$(PART).v \
		--spare-prefix $(SPARE_PREFIX) --work $(HANDOFF_DIR)/$(1)/figures/registers --simulate '$(SIM_RUN)' --output $$@

.PHONY: figures-$(1)
figures-$(1): $(HANDOFF_DIR)/$(1)/$(1)_figures.rst
	@cmp $$< views/$(1)_figures.rst || \
		{ echo "views/$(1)_figures.rst differs from the table rebuilt from $(1) (make figures-update copies it)"; exit 1; }
	@echo "views/$(1)_figures.rst equal to the table rebuilt from $(1)"
endef

$(foreach level,$(FIGURE_TOPS),$(eval $(call handoff_figures,$(level))))

.PHONY: figures figures-update
handoff-frozen: figures-$(TOP)
handoff-eco: figures-$(TOP)_eco
handoff-rev2: figures-$(TOP)_rev2
figures: figures-$(TOP) figures-$(TOP)_eco figures-$(TOP)_rev3

figures-update: rev3-figures-update $(HANDOFF_DIR)/$(TOP)/$(TOP)_figures.rst $(HANDOFF_DIR)/$(TOP)_eco/$(TOP)_eco_figures.rst
	cp $(filter %.rst,$^) views/

# the sign-off figures of the integration notes (static IR drop and power of
# each handed-over level) held to the reports of this run's sign-offs; a
# missing report, figure or row fails
SIGNOFF_REPORT_DIR ?= build/signoff

.PHONY: signoff-figures signoff-figure-probes
signoff-figures:
	python3 scripts/check_signoff_figures.py doc/integration.rst --reports $(SIGNOFF_REPORT_DIR) --level $(SIGNOFF_LEVELS)

# the check seen to fail on missing reports
FIGURE_PROBE_DIR := $(CHECK_DIR)/figure_probes

signoff-figure-probes:
	rm -rf $(FIGURE_PROBE_DIR)
	mkdir -p $(FIGURE_PROBE_DIR)/reports
	! python3 scripts/check_signoff_figures.py doc/integration.rst --reports $(FIGURE_PROBE_DIR)/reports \
		--level $(SIGNOFF_LEVELS) > $(FIGURE_PROBE_DIR)/missing.log
	grep -h "^FAIL $(PART): no sign-off report" $(FIGURE_PROBE_DIR)/missing.log
	@echo "the figure check failed on the missing reports"

# revision 3

# The next base-layer revision: revision 2's function with clock gates ahead
# of each unit's own, built from synthesis on the updated kit. Its RTL is
# rev3/rtl, a copy of revision 2's patched RTL with its own changes; its bench
# is revision 2's patched bench with the new ID, and reads revision 2's cases.
REV3 := rev3
REV3_RTL_DIR := $(REV3)/rtl
REV3_SRC := build/rev3/src
REV3_ID := 0x53435403

.PHONY: rev3-src
rev3-src: $(REV3_SRC)/applied

build/rev3/stamps/src: build/rev2/stamps/src $(REV3)/bench.patch FORCE
	$(call stamp)

$(REV3_SRC)/applied: build/rev3/stamps/src $(REV2_SRC)/applied
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r $(REV2_SRC)/tb $(REV2_SRC)/model $(REV3_SRC)/
	patch -d $(REV3_SRC) -p1 --no-backup-if-mismatch --quiet < $(REV3)/bench.patch
	touch $@

include mk/power.mk
include mk/rev3.mk
include mk/rev3_proof.mk
include mk/power_estimate.mk
include mk/rev3_trace.mk

# the macros' clock pins stay on the ungated core clock at both revision-3
# levels, since the tree stage builds the SRAM clock lead around them; the
# check is seen to fail on a copy of the partition with one macro's clock
# taken from a clock gate's output
MACRO_CLOCKS = python3 scripts/check_macro_clocks.py --liberty $(HANDOFF_CELLS_typ) \
	--macro 'RM_IHPSG13_.*' --pin A_CLK --clock core_clk
MACRO_CLOCK_PROBE := $(CHECK_DIR)/rev3/macro_clock_probe

.PHONY: rev3-macro-clocks rev3-macro-clock-probe
rev3-macro-clocks:
	$(MACRO_CLOCKS) --module $(PART) $(REV3_PART_DIR)/results/6_final.v
	$(MACRO_CLOCKS) --module $(TOP) $(REV3_TOP_DIR)/results/6_final.v

rev3-macro-clock-probe:
	@mkdir -p $(MACRO_CLOCK_PROBE)
	gate=$$(grep -m1 -o '\.GCLK([^)]*)' $(REV3_PART_DIR)/results/6_final.v | sed 's/^\.GCLK(\(.*\))$$/\1/'); \
	test -n "$$gate"; \
	clock=$$(grep -m1 -o '\.A_CLK([^)]*)' $(REV3_PART_DIR)/results/6_final.v); \
	sed "0,/$$clock/s//.A_CLK($$gate)/" $(REV3_PART_DIR)/results/6_final.v > $(MACRO_CLOCK_PROBE)/gated.v
	test "$$(diff $(REV3_PART_DIR)/results/6_final.v $(MACRO_CLOCK_PROBE)/gated.v | grep -c '^>')" = 1
	! $(MACRO_CLOCKS) --module $(PART) $(MACRO_CLOCK_PROBE)/gated.v > $(MACRO_CLOCK_PROBE)/gated.log
	grep -h '^FAIL .*_macro: A_CLK does not come from core_clk.*sg13g2_slgcp_1' $(MACRO_CLOCK_PROBE)/gated.log
	@echo "the macro clock check failed on a gated macro clock"
