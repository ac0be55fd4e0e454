# -----------------------------------------------------------------------------
# proofs.mk : formal proofs behind the mutant survivor table
# -----------------------------------------------------------------------------
PROOF_DIR        ?= build/proofs
PROOFS           := decoder_lengths_stage lane_command_write lane_end_taken comparator_end_ready builder_emit_count
NEXT_LEFT_TASKS  := pair_1 pair_2 pair_3 pair_4 pair_5 pair_6 pair_7 pair_8 target

.PHONY: proofs $(addprefix proof-,$(PROOFS)) proof-builder_next_left

proofs: $(addprefix proof-,$(PROOFS)) proof-builder_next_left

# sby exits non-zero on a failed, undecided or timed-out proof.
$(addprefix proof-,$(PROOFS)): proof-%:
	@mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/$* tb/proofs/$*.sby

# The target task assumes the invariants that the pair tasks prove, so the
# proof holds only when every task passes.
proof-builder_next_left:
	@mkdir -p $(PROOF_DIR)
	@for task in $(NEXT_LEFT_TASKS); do \
	  sby -f -d $(PROOF_DIR)/builder_next_left_$$task tb/proofs/builder_next_left.sby $$task || exit 1; \
	done
