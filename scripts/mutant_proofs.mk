# =============================================================================
# mutant_proofs.mk : formal proofs for the surviving mutants
# =============================================================================

MUTANT_PROOF_WORK    ?= $(or $(BUILD),build)/checks/mutant_proofs
MUTANT_PROOF_TIMEOUT ?= 900
MUTANT_PROOFS         = python3 scripts/mutant_proofs.py --cases tests/cases/mutant_proofs \
                        --work $(MUTANT_PROOF_WORK) --timeout $(MUTANT_PROOF_TIMEOUT)

.PHONY: prove-mutants prove-mutants-bad

prove-mutants:
	$(MUTANT_PROOFS)

# Each control harness drops the assumption that its proof rests on, so every
# control job must end with a counterexample.
prove-mutants-bad:
	$(if $(value expect_failure),,$(error prove-mutants-bad needs expect_failure from scripts/checks.mk))
	$(call expect_failure,$(MUTANT_PROOFS) --control,$(MUTANT_PROOF_WORK)/control.log,mutant_proofs,each with a counterexample)

# The project's own checks run them under these names.
.PHONY: check-mutant-proofs check-mutant-proofs-bad
check-mutant-proofs: prove-mutants
check-mutant-proofs-bad: prove-mutants-bad
