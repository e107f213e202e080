# ============================================================================
# rules.mk : equivalence proofs of the surviving top mutants
# ============================================================================

.PHONY: mutant-proofs mutant-proofs-bad formal-sources

FORMAL        := build/formal
MUTANT_PROOFS := 21 25 28 97

# Mutated copies, from formal/mutate.tcl, and the ICG cell wrapper that the
# gate proofs share with the simulations
formal-sources:
	mkdir -p $(FORMAL)
	for mutant in $(MUTANT_PROOFS) 105 gate_closed; do \
	  rm -rf $(FORMAL)/mutant_$$mutant/*.sv; \
	  tclsh formal/mutate.tcl $$mutant $(FORMAL)/mutant_$$mutant; \
	done
	sh sim/clock_gate_cells.sh $$(grep -ho 'ICG[A-Za-z0-9_]*' rtl/*.sv | sort -u) > $(FORMAL)/cells.v

# Runs task $(2) of formal/mutant_$(1).sby and adds its status line to
# summary file $(3). A proof that sby cannot finish leaves no status, or
# UNKNOWN, TIMEOUT or ERROR, and each of those counts as not proved.
define formal_task
	rm -rf $(FORMAL)/mutant_$(1)/$(2)
	(cd formal && sby -f mutant_$(1).sby $(2) -d ../$(FORMAL)/mutant_$(1)/$(2)) \
	  > $(FORMAL)/mutant_$(1)/$(2).log 2>&1 || true
	echo "mutant_$(1).sby $(2): $$(cat $(FORMAL)/mutant_$(1)/$(2)/status 2>/dev/null || echo 'NO STATUS')" \
	  | tee -a $(3)
endef

# Every proof that the project claims, each of which must end PASS
mutant-proofs: formal-sources
	rm -f $(FORMAL)/proofs.txt
	$(call formal_task,21,proof,$(FORMAL)/proofs.txt)
	$(call formal_task,25,proof,$(FORMAL)/proofs.txt)
	$(call formal_task,28,proof,$(FORMAL)/proofs.txt)
	$(call formal_task,97,proof,$(FORMAL)/proofs.txt)
	test $$(grep -c ': PASS ' $(FORMAL)/proofs.txt) -eq $(words $(MUTANT_PROOFS))
	@echo "MUTANT PROOFS PASS: $(MUTANT_PROOFS)"

# The harnesses of 97 and 21 on a change that the design does see: mutant
# 105, which the bench catches, and a gate that stays closed for bank 1's
# own operations. Each proof must end FAIL with a counterexample.
mutant-proofs-bad: formal-sources
	rm -f $(FORMAL)/bad.txt
	$(call formal_task,97,bad,$(FORMAL)/bad.txt)
	$(call formal_task,21,bad,$(FORMAL)/bad.txt)
	test $$(grep -c ': FAIL ' $(FORMAL)/bad.txt) -eq 2
	@echo "MUTANT PROOFS FAIL ON BAD INPUTS AS THEY SHOULD"
