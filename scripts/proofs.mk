# -----------------------------------------------------------------------------
# proofs.mk : formal proofs behind the mutant survivor table
# -----------------------------------------------------------------------------
PROOF_DIR ?= build/proofs
PROOFS    := decoder_lengths_stage lane_command_write

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# sby exits non-zero on a failed, undecided or timed-out proof.
$(addprefix proof-,$(PROOFS)): proof-%:
	@mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/$* tb/proofs/$*.sby
