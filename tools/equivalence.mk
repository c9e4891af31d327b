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
SYNTH_ENV += SYNTH_STAGES=$(synth_folder)/stages

EQUIV_JOB_FOR = python3 tools/eqcheck/write_job.py --top $(DESIGN) --rtl $(1) \
    --liberty $(LIBRARIES) $(MACRO_LIBRARIES) --stages $(2) \
    --clock $(EQUIV_CLOCKS) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
EQUIV_JOB := $(call EQUIV_JOB_FOR,$(addprefix $(RTL_ROOT),$(RTL)),$(EQUIV_STAGES))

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

# ------------------------------------------------------------------------------
# Release 1.1 ECO against the patched RTL
# ------------------------------------------------------------------------------

ECO_EQUIV_NETLIST = $(EQUIV_DIR)/$(ECO)_final.v
ECO_EQUIV_JOB     = $(call EQUIV_JOB_FOR,$(ECO_RTL),$(ECO_BUILD)/synth/stages)

.PHONY: equivalence-eco equivalence-eco-synth equivalence-eco-layout equivalence-eco-base

equivalence-eco: equivalence-eco-synth equivalence-eco-layout equivalence-eco-base

equivalence-eco-synth: eco-synth
	$(ECO_EQUIV_JOB) --netlist $(ECO_BUILD)/synth/$(DESIGN).v --out $(EQUIV_DIR)/eco_synth
	$(call EQUIV_RUN,$(EQUIV_DIR)/eco_synth)

equivalence-eco-layout: eco-layout eco-synth
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DATABASE=$(ECO_BUILD)/final.odb NETLIST_VERILOG=$(ECO_EQUIV_NETLIST) $(PNR) scripts/write_netlist.tcl
	$(ECO_EQUIV_JOB) --netlist $(ECO_EQUIV_NETLIST) $(EQUIV_SCAN) --out $(EQUIV_DIR)/eco_layout
	$(call EQUIV_RUN,$(EQUIV_DIR)/eco_layout)

# The 1.0 layout against the patched RTL has to fail: the proof sees the
# change.
equivalence-eco-base: equivalence-netlist eco-synth
	$(ECO_EQUIV_JOB) --netlist $(EQUIV_NETLIST) $(EQUIV_SCAN) --out $(EQUIV_DIR)/eco_base
	cd "$$(realpath $(EQUIV_DIR)/eco_base)" || exit 1; \
	status=0; eqcheck --config job.yaml || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence-eco-base: exit $$status, where 1 (not equivalent) was due"; exit 1; \
	fi; \
	echo "equivalence-eco-base: the 1.0 layout differs from the patched RTL"

# ------------------------------------------------------------------------------
# A speed grade's synthesis against release 1.1's RTL
# ------------------------------------------------------------------------------

# Release 2.0 replicates registers of release 1.1. With the registers free
# (not paired one to one) the proof shows that the ports see the same values
# in the same cycles.
.PHONY: equivalence-1.1

equivalence-1.1: synth
	$(call EQUIV_JOB_FOR,$(ECO_RTL),$(EQUIV_STAGES)) --netlist $(BUILD)/synth/$(DESIGN).v --out $(EQUIV_DIR)/against_1.1
	$(call EQUIV_RUN,$(EQUIV_DIR)/against_1.1)

# ------------------------------------------------------------------------------
# An ECO layout, which its caller builds, against the RTL in RTL_ROOT
# ------------------------------------------------------------------------------

# The layout of the ECO's start against the changed RTL has to fail: the
# proof sees the change.
EQUIV_BASE_DATABASE ?=

.PHONY: equivalence-edit equivalence-edit-base

equivalence-edit: equivalence-synth
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DATABASE=$(EQUIV_DATABASE) NETLIST_VERILOG=$(EQUIV_NETLIST) $(PNR) scripts/write_netlist.tcl
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) $(EQUIV_SCAN) --out $(EQUIV_DIR)/layout
	$(call EQUIV_RUN,$(EQUIV_DIR)/layout)

equivalence-edit-base: equivalence-synth
	@test -n "$(EQUIV_BASE_DATABASE)" || { echo "equivalence-edit-base: EQUIV_BASE_DATABASE is not set"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DATABASE=$(EQUIV_BASE_DATABASE) NETLIST_VERILOG=$(EQUIV_DIR)/$(DESIGN)_start.v $(PNR) scripts/write_netlist.tcl
	$(EQUIV_JOB) --netlist $(EQUIV_DIR)/$(DESIGN)_start.v $(EQUIV_SCAN) --out $(EQUIV_DIR)/start
	cd "$$(realpath $(EQUIV_DIR)/start)" || exit 1; \
	status=0; eqcheck --config job.yaml || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence-edit-base: exit $$status, where 1 (not equivalent) was due"; exit 1; \
	fi; \
	echo "equivalence-edit-base: the start layout differs from the changed RTL"
