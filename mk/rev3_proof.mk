# revision-3 clock-gate proofs and equivalence with revision 2

# Each proof runs on its own core; PROOF_RTL points the proofs at another copy
# of the RTL. Revision 2's RTL is patched here from rtl/ and its patch, so
# that the proofs need no other level's folder.
PROOF_DIR := build/proof
PROOF_CONFIG := formal/rev3.yaml
PROOF_RTL ?= $(REV3_RTL_DIR)
PROOF_JOBS ?= 4
PROOF_GOLD := $(PROOF_DIR)/rev2/rtl
PROOF_SCRIPTS := scripts/gate_proof.py scripts/gate_proof_netlist.py
GATE_PROOF = python3 scripts/gate_proof.py --config $(PROOF_CONFIG) --rtl $(PROOF_RTL) \
	--gold-rtl $(PROOF_GOLD) --jobs $(PROOF_JOBS)
PROOF_INPUTS := $(wildcard $(PROOF_RTL)/*.sv) $(PROOF_CONFIG) $(wildcard formal/*.yaml) $(PROOF_SCRIPTS) \
	$(PROOF_GOLD)/applied

.PHONY: rev3-proofs rev3-rtl-equiv rev3-proof-probes

$(PROOF_GOLD)/applied: $(wildcard rtl/*.sv) $(REV2)/rtl.patch
	rm -rf $(PROOF_DIR)/rev2
	mkdir -p $(PROOF_DIR)/rev2
	cp -r rtl $(PROOF_DIR)/rev2/
	patch -d $(PROOF_DIR)/rev2 -p1 --no-backup-if-mismatch --quiet < $(REV2)/rtl.patch
	touch $@

# every register under a new gate: where revision 2 would load a new value,
# the gate is open. The summary is written whatever the outcome, so that the
# equivalence can run beside a failed proof; each target fails unless every
# line of its summary passed or is listed in formal/open.txt with its reason.
PROOF_OPEN := formal/open.txt
proof_passed = python3 scripts/proof_open.py $(1) --target $@ --open $(PROOF_OPEN)
probes_passed = grep -qE '^([0-9]+) of \1 passed' $(1)

rev3-proofs: $(PROOF_DIR)/gates.txt
	cat $<
	$(call proof_passed,$<)

$(PROOF_DIR)/gates.txt: $(PROOF_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	-$(GATE_PROOF) gates --work $(PROOF_DIR)/gates --summary $@

# revision 3 against revision 2, registers paired by name, gates taken as
# enables, held registers as cut points; it takes as proven only the gate
# properties whose proof passed
rev3-rtl-equiv: $(PROOF_DIR)/equivalence.txt
	cat $<
	$(call proof_passed,$<)

$(PROOF_DIR)/equivalence.txt: $(PROOF_DIR)/gates.txt
	rm -f $@
	-$(GATE_PROOF) equiv --work $(PROOF_DIR)/equivalence --gate-results $(PROOF_DIR)/gates --summary $@

# each proof seen to fail on a copy of the RTL with one term of a gate
# enable dropped
rev3-proof-probes: $(PROOF_DIR)/probes.txt
	cat $<
	$(call probes_passed,$<)

$(PROOF_DIR)/probes.txt: $(PROOF_DIR)/gates.txt
	rm -f $@
	-$(GATE_PROOF) probes --work $(PROOF_DIR)/probes --gate-results $(PROOF_DIR)/gates --summary $@

# the list of open parts seen to fail the target on a summary whose failed
# part is not listed
.PHONY: proof-open-probe
proof-open-probe:
	@mkdir -p $(PROOF_DIR)/open_probe
	printf 'top: TIMEOUT in 1 s\npartition: PASS in 1 s\n1 of 2 passed in 1 s on 1 jobs\n' > $(PROOF_DIR)/open_probe/summary.txt
	! python3 scripts/proof_open.py $(PROOF_DIR)/open_probe/summary.txt --target rev3-proofs --open $(PROOF_OPEN) \
		> $(PROOF_DIR)/open_probe/unlisted.log
	grep -h '^FAIL top: TIMEOUT' $(PROOF_DIR)/open_probe/unlisted.log
	@echo "the open list failed on an unlisted part"

include tools/rev3_equiv.mk
