# ==============================================================================
# equivalence_lp.mk
# Release 2.2 equivalence and the tied-start proofs
# ==============================================================================

# Release 2.1's RTL is the reference of release 2.2, whatever patches power/
# adds to 2.2's own copy.
LP_EQUIV_RTL := $(addprefix $(E2_SOURCES)/,$(RTL))

# ------------------------------------------------------------------------------
# Tied start
# ------------------------------------------------------------------------------

# The proof runs from the reset, and a bit that no reset sets powers up as its
# partner in the other design where the search pairs them one to one
# (unset_registers: coupled), so a copy of an unreset register starts from its
# original's value. What unpaired bits hold has to stay unseen. This claims
# less than the free start, because real copies may power up apart.
EQUIV_TIED_RESET  := cfg_rst_n: 0, core_rst_n: 0
EQUIV_TIED_CYCLES := 4

# Turns the job in folder $(1) into a tied-start job
EQUIV_TIE = cd "$$(realpath $(1))" && \
    sed -i -e 's/^mode: replace$$/mode: reset/' job.yaml && \
    grep -q '^mode: reset$$' job.yaml && \
    printf '%s\n' '' 'reset: {$(EQUIV_TIED_RESET)}' \
        'reset_cycles: $(EQUIV_TIED_CYCLES)' 'unset_registers: coupled' >> job.yaml

# Exit 1 alone passes a mutant: a proof or no answer fails it.
EQUIV_MUTANT_RUN = cd "$$(realpath $(1))" || exit 1; \
    status=0; eqcheck --config job.yaml || status=$$?; \
    if [ $$status -ne 1 ]; then echo "$@: exit $$status, where 1 (not equivalent) was due"; exit 1; fi; \
    echo "$@: the changed gate was found"

# The first INVx1_ASAP7_75t_R of the synthesized netlists drives axi_rdata[30],
# and of the final netlists of 2.2 and 2.3 that port's output buffer, so the
# buffer in its place flips a port. The layout's swap of the first AND2x2 for
# an OR2x2 (a decode of u_issue's step count here) ends with no answer (exit 2).
EQUIV_SWAP := --swap-cell INVx1_ASAP7_75t_R=BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Release 2.2's synthesis against release 2.1's RTL
# ------------------------------------------------------------------------------

LP_EQUIV_JOB = $(call EQUIV_JOB_FOR,$(LP_EQUIV_RTL),$(EQUIV_STAGES)) --netlist $(BUILD)/synth/$(DESIGN).v

.PHONY: lp-equivalence lp-equivalence-tied lp-equivalence-mutant lp-equivalence-tied-mutant \
    equivalence-2.1 equivalence-2.1-tied equivalence-2.1-mutant equivalence-2.1-tied-mutant

lp-equivalence lp-equivalence-tied lp-equivalence-mutant lp-equivalence-tied-mutant: lp-%: lp-sources
	$(L2_MAKE) $(subst equivalence,equivalence-2.1,$*)

equivalence-2.1: synth
	$(LP_EQUIV_JOB) --out $(EQUIV_DIR)/synth
	$(call EQUIV_RUN,$(EQUIV_DIR)/synth)

equivalence-2.1-tied: synth
	$(LP_EQUIV_JOB) --out $(EQUIV_DIR)/tied
	$(call EQUIV_TIE,$(EQUIV_DIR)/tied)
	$(call EQUIV_RUN,$(EQUIV_DIR)/tied)

equivalence-2.1-mutant: synth
	$(LP_EQUIV_JOB) $(EQUIV_SWAP) --out $(EQUIV_DIR)/mutant
	$(call EQUIV_MUTANT_RUN,$(EQUIV_DIR)/mutant)

equivalence-2.1-tied-mutant: synth
	$(LP_EQUIV_JOB) $(EQUIV_SWAP) --out $(EQUIV_DIR)/tied_mutant
	$(call EQUIV_TIE,$(EQUIV_DIR)/tied_mutant)
	$(call EQUIV_MUTANT_RUN,$(EQUIV_DIR)/tied_mutant)

# ------------------------------------------------------------------------------
# Release 2.2's final netlist against release 2.1's RTL
# ------------------------------------------------------------------------------

# The netlist is written from the finish stage's database, after the spare
# cells, clock tree, routed repair and threshold voltage swap. Spare flops and
# the enable flops of spare gates drive scan inputs alone, so with scan_en
# held at 0 and the scan outputs removed nothing shows their states.
LP_FINAL_EQUIV_DIR := build/eqcheck_lp_final
LP_FINAL_EQUIV_JOB  = $(call EQUIV_JOB_FOR,$(LP_EQUIV_RTL),$(EQUIV_STAGES)) --netlist $(EQUIV_NETLIST) $(EQUIV_SCAN)

.PHONY: lp-equivalence-final equivalence-2.1-final equivalence-2.1-final-mutant

lp-equivalence-final: lp-final
	$(L2_MAKE) EQUIV_DIR=$(LP_FINAL_EQUIV_DIR) equivalence-2.1-final equivalence-2.1-final-mutant

# The caller builds the layout, as for equivalence-edit.
equivalence-2.1-final:
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DATABASE=$(EQUIV_DATABASE) NETLIST_VERILOG=$(EQUIV_NETLIST) $(PNR) scripts/write_netlist.tcl
	$(LP_FINAL_EQUIV_JOB) --out $(EQUIV_DIR)/final
	$(call EQUIV_RUN,$(EQUIV_DIR)/final)

equivalence-2.1-final-mutant: equivalence-2.1-final
	$(LP_FINAL_EQUIV_JOB) $(EQUIV_SWAP) --out $(EQUIV_DIR)/final_mutant
	$(call EQUIV_MUTANT_RUN,$(EQUIV_DIR)/final_mutant)

# ------------------------------------------------------------------------------
# Release 2.0's synthesis against release 1.1's RTL, tied start
# ------------------------------------------------------------------------------

G2_TIED_MAKE = $(G2_MAKE) EQUIV_DIR=build/eqcheck_g2_tied

.PHONY: g2-equivalence-1.1-tied g2-equivalence-1.1-tied-mutant equivalence-1.1-tied equivalence-1.1-tied-mutant

g2-equivalence-1.1-tied g2-equivalence-1.1-tied-mutant: g2-%: g2-sources
	$(G2_TIED_MAKE) $*

equivalence-1.1-tied: synth
	$(call EQUIV_JOB_FOR,$(ECO_RTL),$(EQUIV_STAGES)) --netlist $(BUILD)/synth/$(DESIGN).v --out $(EQUIV_DIR)/against_1.1
	$(call EQUIV_TIE,$(EQUIV_DIR)/against_1.1)
	$(call EQUIV_RUN,$(EQUIV_DIR)/against_1.1)

equivalence-1.1-tied-mutant: synth
	$(call EQUIV_JOB_FOR,$(ECO_RTL),$(EQUIV_STAGES)) --netlist $(BUILD)/synth/$(DESIGN).v $(EQUIV_SWAP) \
	    --out $(EQUIV_DIR)/mutant
	$(call EQUIV_TIE,$(EQUIV_DIR)/mutant)
	$(call EQUIV_MUTANT_RUN,$(EQUIV_DIR)/mutant)
