# formal proofs of the mutants that the sign-off's mutation test leaves alive
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 300
MUTANT_PROOFS := left_one_idle taken_done_idle sr_req_reset old_read_lemma old_read_kind
MUTANT_PROOFS_FAIL := sr_req_short_reset old_read_lemma_weak

# left_one_take, a mutant that the core bench kills, fails too, but only after 7 to 13 minutes of bounded
# search, and its first failing cycle may show the register difference before the outputs show it

# one proof at a time, each with a base case and an induction step in parallel
.PHONY: mutant-proofs mutant-proofs-fail
.NOTPARALLEL: mutant-proofs mutant-proofs-fail
mutant-proofs:
	@failed=0; for proof in $(MUTANT_PROOFS); do \
	  $(PYTHON_EXE) checks/formal/mutant_proof.py $$proof --build $(FORMAL_BUILD) --timeout $(FORMAL_TIMEOUT) || failed=1; \
	done; exit $$failed

# the same miters with a reset below the length that the proof needs must fail on the outputs, and the
# lemma without the helper on the sequencer's last idle edge must not be proved
mutant-proofs-fail:
	@failed=0; for proof in $(MUTANT_PROOFS_FAIL); do \
	  $(PYTHON_EXE) checks/formal/mutant_proof.py $$proof --build $(FORMAL_BUILD) --timeout $(FORMAL_TIMEOUT) || failed=1; \
	done; exit $$failed
