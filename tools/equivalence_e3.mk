# ==============================================================================
# equivalence_e3.mk
# Release 2.3 netlists against release 2.3's RTL
# ==============================================================================

# The edit's layout is release 2.2's routed block with spare cells wired in,
# so its netlist keeps 2.2's cells and names. The hints still come from 2.3's
# own synthesis, whose cell names differ from 2.2's throughout, and guide the
# search without being believed.
.PHONY: e3-equivalence equivalence-edit-mutant

e3-equivalence: e3
	$(E3_MAKE) equivalence-edit equivalence-edit-mutant equivalence-edit-base EQUIV_BASE_DATABASE=$(L2_BUILD)/final.odb

# ------------------------------------------------------------------------------
# Edited layout with one gate changed
# ------------------------------------------------------------------------------

equivalence-edit-mutant: equivalence-edit
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) $(EQUIV_SCAN) $(EQUIV_SWAP) --out $(EQUIV_DIR)/mutant
	$(call EQUIV_MUTANT_RUN,$(EQUIV_DIR)/mutant)
