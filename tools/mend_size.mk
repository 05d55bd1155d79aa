# cells of the units that the mends after release 1.2 changed, each
# synthesized alone from release 1.2's RTL and from the mended rtl/, against
# the slow library; the fabric slave takes its register bridge with it
MEND_SIZE_DIR := build/checks/mend_size
MEND_SIZE_UNITS := sct_ahb_slave:sct_reg_bridge sct_code_gen
MEND_SIZE_COMMON := sct_pkg.sv sct_sync.sv sct_clock_gate.sv sct_reset_sync.sv

.PHONY: mend-size
mend-size: $(BASE_SRC)/applied
	rm -rf $(MEND_SIZE_DIR)
	mkdir -p $(MEND_SIZE_DIR)
	for source in release12:$(BASE_RTL_DIR) mended:rtl; do \
		for unit in $(MEND_SIZE_UNITS); do \
			top=$${unit%%:*}; files="$(MEND_SIZE_COMMON) $$(echo $$unit | tr ':' '\n' | tac | sed 's/$$/.sv/' | tr '\n' ' ')"; \
			netlist=$(MEND_SIZE_DIR)/$${source%%:*}_$$top.v; \
			$(SYNTH_EXE) --top $$top --lib $(SLOW_LIB) --lef $(TECH_LEF) --threads $(THREADS) \
				$(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') --same-polarity -o $$netlist \
				$$(for file in $$files; do echo $${source#*:}/$$file; done) > $$netlist.log 2>&1 || { tail -5 $$netlist.log; exit 1; }; \
			printf '%-10s %-14s cells %5d  flip-flops %4d\n' $${source%%:*} $$top \
				$$(grep -c '^ *sg13g2_' $$netlist) $$(grep -c '^ *sg13g2_df' $$netlist); \
		done; \
	done | tee $(MEND_SIZE_DIR)/cells.txt
	test "$$(wc -l < $(MEND_SIZE_DIR)/cells.txt)" = 4
