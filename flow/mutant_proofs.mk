# ==============================================================================
# mutant_proofs.mk : formal proofs for surviving mutants
# ==============================================================================

.PHONY: mutant-proofs

# ------------------------------------------------------------------------------
# Proofs and their wrong variants
# ------------------------------------------------------------------------------
# Each wrong variant must be refuted, so that a proof that holds for every
# design is caught. Checks that assume another's result follow it.
MUTANT_PROOFS := rhs_index work_write vectors_gate rhs_index_wrong \
                 panel_range bank_flags active_entry active_drop active_count \
                 factor_issue factor_stage factor_stage_wrong idle_pivot \
                 diagonal_operand rotation_scale rotation_scale_wrong \
                 stage_upper stage_upper_wrong x_clear x_clear_wrong

# The rotation floor bounds the operands that rotation_scale assumes.
mutant-proofs:
	python3 scripts/mutant_proofs.py $(BUILD)/mutant_proofs $(MUTANT_PROOFS)
	python3 scripts/rotation_floor.py
