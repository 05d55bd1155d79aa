# synthesis, layout and picture commands used by the Makefile

THREADS ?= 8

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
VIEW_EXE ?= openroad

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# $(1) top module, $(2) output folder, $(3) sources, $(4) constraints,
# $(5) liberty files, $(6) macro LEFs, $(7) black boxes
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(abspath $(2))' SYNTH_RTL='$(abspath $(3))' \
	SYNTH_RTL_DIR='$(abspath $(RTL_DIR))' SYNTH_SDC='$(abspath $(4))' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(5)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEFS='$(SC_LEF) $(6)' \
	SYNTH_BLACKBOXES='$(7)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-042|FLOW-046' $(2)/synth.log || true
endef

# layout steps run the flow scripts on the router; its tree builder takes a
# limit on skew beside OpenROAD's options; without one it spends skew on
# timing, and the routed partition's registers spread over 0.31 ns, against
# 0.20 with 0.08
CLOCK_SKEW_LIMIT ?= 0.08
# the router's estimates follow the extraction rules where it is given them;
# with the platform's layer values alone the top's tree came out of routing
# 0.16 ns later than estimated on average, and up to 0.34 ns
ESTIMATE_RULES ?= $(KIT)/rcx_patterns.rules
PNR_ESTIMATE_FILES = tools/estimate_rc.tcl tools/clock_even.tcl $(ESTIMATE_RULES)
PNR_ENV = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CTS_TOOL_ARGS='-max_skew $(CLOCK_SKEW_LIMIT)' \
	LAYER_PARASITICS_FILE=$(abspath tools/estimate_rc.tcl) ESTIMATE_RULES=$(abspath $(ESTIMATE_RULES)) \
	CLOCK_EVEN_TCL=$(abspath tools/clock_even.tcl)

# a script of OpenROAD commands on the router, $(1) script, $(2) log
define run_pnr
	$(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# pictures come from the open viewer, which reads the router's DEF
define run_view
	QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef
