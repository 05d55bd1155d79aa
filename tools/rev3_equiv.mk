# the checker tried on revision 3's RTL against revision 2's, at the
# partition: both are written as references, and revision 3's is lowered to
# Yosys's gate cells with the kit's clock gate kept, since the checker takes
# word cells only in the golden design. Its verdict is in
# rev3_equiv_checker.log; the RTL equivalence itself is rev3-rtl-equiv.
REV3_CHECKER_DIR := build/proof/checker
REV3_CHECKER_JOB := tools/equiv_rtl.yaml
REV3_CHECKER_LIBS = $(realpath $(SLOW_LIB) $(call macro_libs,$(PART_MACROS),_slow_1p08V_125C.lib))

.PHONY: rev3-rtl-equiv-checker
rev3-rtl-equiv-checker: $(PROOF_GOLD)/applied $(SRAM_VIEWS)
	rm -rf $(REV3_CHECKER_DIR)
	mkdir -p $(REV3_CHECKER_DIR)/in
	$(SYNTH_EXE) ref --top $(PART) $(foreach lib,$(REV3_CHECKER_LIBS),--lib $(lib)) \
		-o $(REV3_CHECKER_DIR)/in/gold.v -y $(abspath $(PROOF_GOLD)) +libext+.sv \
		$(abspath $(PROOF_GOLD))/sct_pkg.sv $(abspath $(PROOF_GOLD))/$(PART).sv > $(REV3_CHECKER_DIR)/gold.log 2>&1
	$(SYNTH_EXE) ref --top $(PART) $(foreach lib,$(REV3_CHECKER_LIBS),--lib $(lib)) \
		-o $(REV3_CHECKER_DIR)/gate_ref.v -y $(abspath $(PROOF_RTL)) +libext+.sv \
		$(abspath $(PROOF_RTL))/sct_pkg.sv $(abspath $(PROOF_RTL))/$(PART).sv > $(REV3_CHECKER_DIR)/gate.log 2>&1
	{ echo '(* blackbox *) module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule'; \
		cat $(REV3_CHECKER_DIR)/gate_ref.v.boxes; } > $(REV3_CHECKER_DIR)/gate_boxes.v
	yosys -q -p "read_verilog $(REV3_CHECKER_DIR)/gate_boxes.v; read_verilog -icells $(REV3_CHECKER_DIR)/gate_ref.v; \
		hierarchy -top $(PART); proc; techmap; opt_clean; setundef -zero; \
		write_verilog -noattr -noexpr $(REV3_CHECKER_DIR)/in/gate.v"
	sed -e 's|@TOP@|$(PART)|' -e 's|@LIBERTY@|$(call equiv_list,$(REV3_CHECKER_LIBS))|' -e 's|@CLOCKS@|core_clk|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' $(REV3_CHECKER_JOB) > $(REV3_CHECKER_DIR)/job.yaml
	cd "$$(readlink -f $(REV3_CHECKER_DIR))" && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Found difference for\|diagnosis: registers without\|Verdict' eqcheck.out; exit $$status
