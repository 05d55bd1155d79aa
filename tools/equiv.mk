# equivalence of each level's last netlist with its RTL

EQUIV_EXE ?= /usr/local/bin/eqcheck
EQUIV_THREADS ?= 2
EQUIV_WALL ?= 300
EQUIV_JOB := tools/equiv.yaml

# the chains are stitched after placement, so the scan outputs have no
# counterpart in the RTL and are left out on both sides
SCAN_OUT_PORT := scan_out

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# the routed netlist is taken when it is newer than the placement, and
# otherwise the router writes one from the placed database.
# the checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the level's real folder with its inputs in equiv/.
# $(1) level folder, $(2) top module, $(3) sources, $(4) liberty files,
# $(5) clocks, $(6) black boxes
define run_equivalence
	rm -rf $(1)/equiv
	mkdir -p $(1)/equiv
	$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(realpath $(4)),--lib $(lib)) \
		$(foreach box,$(6),--blackbox $(box)) --remove-port $(SCAN_OUT_PORT) \
		--findings $(1)/equiv/ref.findings -o $(1)/equiv/ref.v -y $(abspath $(RTL_DIR)) +libext+.sv $(abspath $(3)) \
		> $(1)/equiv/ref.log 2>&1 || (tail -30 $(1)/equiv/ref.log; exit 1)
	if [ $(1)/results/6_final.v -nt $(1)/results/3_place.odb ]; then \
		netlist=$(1)/results/6_final.v; \
	else \
		netlist=$(1)/equiv/3_place.v; \
		ODB_FILE=$(1)/results/3_place.odb VERILOG_FILE=$$netlist \
		$(PNR_EXE) -no_init -threads $(EQUIV_THREADS) -exit $(FLOW_HOME)/scripts/write_verilog.tcl \
			> $(1)/equiv/write_netlist.log 2>&1 || { tail -30 $(1)/equiv/write_netlist.log; exit 1; }; \
	fi; \
	echo "$(2) against $$netlist"; \
	perl -0pe 's/^(module \S+ \()(.*?)\);/$$1 . join(",", grep { !m{^\s*$(SCAN_OUT_PORT)\s*$$} } split(m{,}, $$2)) . ");"/mse; \
		s/^(\s*)output (\[\d+:\d+\] )?$(SCAN_OUT_PORT);/$$1wire $$2$(SCAN_OUT_PORT);/m' $$netlist > $(1)/equiv/net.v
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBERTY@|$(call equiv_list,$(realpath $(4)))|' \
		-e 's|@CLOCKS@|$(call equiv_list,$(5))|' -e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' $(EQUIV_JOB) > $(1)/equiv/job.yaml
	cd "$$(readlink -f $(1))" && $(EQUIV_EXE) --config equiv/job.yaml > equiv/eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' equiv/eqcheck.out; exit $$status
endef

part-equiv: $(SRAM_VIEWS)
	$(call run_equivalence,$(PART_DIR),$(PART),$(PART_RTL),\
		$(SLOW_LIB) $(call macro_libs,$(PART_MACROS),_slow_1p08V_125C.lib),core_clk,)

# the partition is a black box on both sides, compared at its pins
top-equiv: $(SRAM_VIEWS)
	$(call run_equivalence,$(TOP_DIR),$(TOP),$(TOP_RTL),\
		$(SLOW_LIB) $(call macro_libs,$(TOP_MACROS),_slow_1p08V_125C.lib),core_clk link_clk hclk,$(PART))

# the checker's output in a level's folder, and its line that reports a
# proven difference
EQUIV_OUT := equiv/eqcheck.out
EQUIV_DIFFERS := Verdict: NOT-EQUIVALENT

# the points where two netlists of one top differ, registers paired by name,
# as a report: the checker's diagnosis names the outputs and register inputs
# that differ and the registers without a partner. $(1) folder, $(2) golden
# netlist, $(3) candidate netlist, $(4) top module, $(5) liberty files,
# $(6) clocks
EQUIV_DIFF_JOB := tools/equiv_diff.yaml

define run_difference
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	sed -e 's|@TOP@|$(4)|' -e 's|@LIBERTY@|$(call equiv_list,$(realpath $(5)))|' \
		-e 's|@CLOCKS@|$(call equiv_list,$(6))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
		$(EQUIV_DIFF_JOB) > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
		grep -h 'diagnosis\|Verdict' eqcheck.out | sed 's/^.*\] //' > difference.txt; cat difference.txt
	test -s $(1)/report.json
	grep -q 'points that differ' $(1)/difference.txt
endef
