# ==============================================================================
# equivalence.mk
# Equivalence of the netlists with the RTL
# ==============================================================================

EQUIV_DIR     := build/eqcheck
EQUIV_STAGES  := $(BUILD)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET  := 1200
EQUIV_CLOCKS  := core_clk cfg_clk

# Last layout stage and its database
EQUIV_LAYOUT   := finish
EQUIV_DATABASE := $(BUILD)/final.odb
EQUIV_NETLIST  := $(EQUIV_DIR)/$(DESIGN)_$(EQUIV_LAYOUT).v

# Synthesis writes its inner stages, which guide the proof and leave the
# netlist as it is.
SYNTH_ENV += SYNTH_STAGES=$(EQUIV_STAGES)

EQUIV_JOB := python3 tools/eqcheck/write_job.py --top $(DESIGN) --rtl $(RTL) \
    --liberty $(LIBRARIES) $(MACRO_LIBRARIES) --stages $(EQUIV_STAGES) \
    --clock $(EQUIV_CLOCKS) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# Scan shift held off, scan chains out of the comparison
EQUIV_SCAN := --constant scan_en=0 --remove-port scan_out

# Exit 0 alone is a proof. 1 is a difference, 2 no answer within the budget.
EQUIV_RUN = cd "$$(realpath $(1))" && eqcheck --config job.yaml

.PHONY: equivalence equivalence-synth equivalence-layout equivalence-netlist equivalence-mutant

equivalence: equivalence-synth equivalence-layout equivalence-mutant

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

equivalence-synth: synth
	$(EQUIV_JOB) --netlist $(BUILD)/synth/$(DESIGN).v --out $(EQUIV_DIR)/synth
	$(call EQUIV_RUN,$(EQUIV_DIR)/synth)

# ------------------------------------------------------------------------------
# Layout netlist, scan flops in
# ------------------------------------------------------------------------------

equivalence-netlist: $(EQUIV_LAYOUT)
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DATABASE=$(EQUIV_DATABASE) NETLIST_VERILOG=$(EQUIV_NETLIST) $(PNR) scripts/write_netlist.tcl

equivalence-layout: equivalence-netlist
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) $(EQUIV_SCAN) --out $(EQUIV_DIR)/layout
	$(call EQUIV_RUN,$(EQUIV_DIR)/layout)

# ------------------------------------------------------------------------------
# Layout netlist with one gate changed
# ------------------------------------------------------------------------------

# The check has to find the change and end with exit 1. A pass or no answer
# fails this target, and so does a failed proof of the unchanged netlist.
equivalence-mutant: equivalence-layout
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) $(EQUIV_SCAN) \
	    --swap-cell AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R --out $(EQUIV_DIR)/mutant
	cd "$$(realpath $(EQUIV_DIR)/mutant)" || exit 1; \
	status=0; eqcheck --config job.yaml || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence-mutant: exit $$status, where 1 (not equivalent) was due"; exit 1; \
	fi; \
	echo "equivalence-mutant: the changed gate was found"
