# Formal proofs on the RTL

ifeq ($(filter flow/common.mk,$(MAKEFILE_LIST)),)
include flow/common.mk
endif

PROOFS ?= build/proofs
FOLD_PROOF := $(PYTHON) scripts/fold_proof.py
FOLD_PROOF_CASE := tests/cases/fold_bound_next_pass.txt

.PHONY: top-fold-proof top-fold-proof-case

# Fold survivor of the default mutant draw: level 5 counter 6, bit 4 of y & z stuck at 0
top-fold-proof:
	$(call run,$(FOLD_PROOF) --out $(PROOFS)/fold,$(PROOFS)/logs/fold_proof.log)
	@grep '^PASS fold_mutant' $(PROOFS)/logs/fold_proof.log

# The same proof must find the changed bit when the partial may reach M_(p+1)
top-fold-proof-case:
	@mkdir -p $(PROOFS)/logs
	@if $(FOLD_PROOF) --case $(FOLD_PROOF_CASE) --out $(PROOFS)/fold-case > $(PROOFS)/logs/fold_proof_case.log 2>&1; then \
		cat $(PROOFS)/logs/fold_proof_case.log; echo "fold_proof passed $(FOLD_PROOF_CASE)"; exit 1; fi
	@grep '^FAIL fold_mutant: counterexample' $(PROOFS)/logs/fold_proof_case.log \
		|| { cat $(PROOFS)/logs/fold_proof_case.log; echo "fold_proof failed $(FOLD_PROOF_CASE) for another reason"; exit 1; }
	@echo "fold_proof refused $(FOLD_PROOF_CASE)"
