# ==============================================================================
# lp_spares.mk
# Release 2.2 checks of the spare cells and clock gating
# ==============================================================================

.PHONY: lp-check-spares lp-check-spares-bad lp-check-gating lp-check-gating-bad e2-gating-floor

LP_SPARES_DEF    ?= $(L2_BUILD)/final.def
LP_SPARES_CHAINS ?= $(L2_BUILD)/scan_chains.txt
LP_SPARES_BUILD  ?= build/checks_lp/spares
LP_SPARES_FAULTS := $(LP_SPARES_BUILD)/faults_$(basename $(notdir $(LP_SPARES_DEF)))
LP_FAULT_KINDS   := remove-cluster open-gate free-running

CHECK_SPARES = python3 scripts/check_spares.py --lef-dir $(PLATFORM)/lef

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Any stage's DEF from the stitch on can be checked, for example
# LP_SPARES_DEF=$(L2_BUILD)/stitch.def.
lp-check-spares:
	$(CHECK_SPARES) --chains $(LP_SPARES_CHAINS) $(LP_SPARES_DEF)

$(LP_SPARES_FAULTS)/%.def: $(LP_SPARES_DEF) scripts/spares_faults.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/spares_faults.py --lef-dir $(PLATFORM)/lef $* $< $@

# One bad input: $(1) name, $(2) DEF, $(3) chain table, $(4) test of the
# log that names the rule it must fail on.
lp_spares_bad = log=$(LP_SPARES_BUILD)/$(1).log; status=0; \
    $(CHECK_SPARES) --chains $(3) $(2) > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 1 ] && $(4); then echo "lp-check-spares-bad: $(1): failed"; grep '^FAIL' $$log | cut -c1-160; \
    else echo "lp-check-spares-bad: $(1): exit $$status, not the failure due (log $$log)"; missed=$$((missed + 1)); fi;

# Release 2.0 has no spare gates, and rows of its own far from a cluster.
# The planted faults are a cluster removed (the one whose loss leaves a site
# farthest from the rest), an enable flop's D on a cluster's tie-low net,
# which opens its gate, and a spare flop on the free-running tree. Every
# input must fail, on the rule named, for the target to pass.
lp-check-spares-bad: $(addprefix $(LP_SPARES_FAULTS)/,$(addsuffix .def,$(LP_FAULT_KINDS)))
	@mkdir -p $(LP_SPARES_BUILD)
	@missed=0; \
	$(call lp_spares_bad,release_2.0,$(G2_BUILD)/final.def,$(G2_BUILD)/scan_chains.txt, \
	    grep -q '^FAIL  distance' $$log && grep -q '^FAIL  scheme: 0 spare clock gates' $$log) \
	$(call lp_spares_bad,remove-cluster,$(LP_SPARES_FAULTS)/remove-cluster.def,$(LP_SPARES_CHAINS), \
	    grep -q '^FAIL  distance' $$log) \
	$(call lp_spares_bad,open-gate,$(LP_SPARES_FAULTS)/open-gate.def,$(LP_SPARES_CHAINS), \
	    grep -q '^FAIL  scheme: .*enable flop D on tie-low net' $$log) \
	$(call lp_spares_bad,free-running,$(LP_SPARES_FAULTS)/free-running.def,$(LP_SPARES_CHAINS), \
	    grep -q '^FAIL  scheme: spare flop CLK on the free-running' $$log) \
	echo "lp-check-spares-bad: $$((4 - missed)) of 4 bad inputs failed"; [ $$missed -eq 0 ]

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# Release 2.1's synthesized netlist has 11942 of its 12062 flops behind clock
# gates (make e2-gating-floor), which release 2.2's functional flops must
# match. 99.005 lies just under that share, so a single flop less fails.
LP_GATING_FLOOR := 99.005
L2_CHECK_BUILD  ?= build/checks_lp
L2_CHECK_NETLIST = $(L2_CHECK_BUILD)/$(DESIGN)_final.v
CHECK_GATING     = python3 scripts/check_gating.py --lef-dir $(PLATFORM)/lef

lp-check-gating:
	$(L2_MAKE) CHECK_BUILD=$(L2_CHECK_BUILD) $(L2_CHECK_NETLIST)
	$(CHECK_GATING) --floor $(LP_GATING_FLOOR) $(L2_CHECK_NETLIST)

# Reads the netlist that make e2-synth writes.
E2_SYNTH_NETLIST := $(E2_BUILD)/synth/$(DESIGN).v

e2-gating-floor:
	@test -f $(E2_SYNTH_NETLIST) || { echo "e2-gating-floor: no netlist $(E2_SYNTH_NETLIST)"; exit 1; }
	$(CHECK_GATING) --floor $(LP_GATING_FLOOR) $(E2_SYNTH_NETLIST)

# The same netlist with one gated flop clocked from core_clk must fail the
# floor.
LP_GATING_BAD := $(LP_SPARES_BUILD)/ungated_flop.v

lp-check-gating-bad:
	@test -f $(E2_SYNTH_NETLIST) || { echo "lp-check-gating-bad: no netlist $(E2_SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(LP_SPARES_BUILD)
	@awk '!done && /^ *(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_R / { flop = 1 } \
	    flop && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)"); flop = 0; done = 1 } { print }' \
	    $(E2_SYNTH_NETLIST) > $(LP_GATING_BAD)
	@if cmp -s $(E2_SYNTH_NETLIST) $(LP_GATING_BAD); then echo "lp-check-gating-bad: the fault was not planted"; exit 1; fi
	@status=0; $(CHECK_GATING) --floor $(LP_GATING_FLOOR) $(LP_GATING_BAD) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lp-check-gating-bad: exit $$status, where 1 was due"; exit 1; fi; \
	echo "lp-check-gating-bad: one flop off its gate fails the floor"

# ------------------------------------------------------------------------------
# Release 2.3
# ------------------------------------------------------------------------------

.PHONY: e3-check-spares e3-check-gating-spares

# The cells that the edit uses leave their cluster, whose other cells must
# stay tied, and the cells left are counted.
e3-check-spares:
	$(CHECK_SPARES) --chains $(E3_BUILD)/scan_chains.txt --used $(E3_BUILD)/reports/spares_used.rpt \
	    $(E3_BUILD)/final.def

E3_CHECK_BUILD   ?= build/checks_e3
E3_CHECK_NETLIST  = $(E3_CHECK_BUILD)/$(DESIGN)_final.v

e3-check-gating-spares:
	$(E3_MAKE) CHECK_BUILD=$(E3_CHECK_BUILD) $(E3_CHECK_NETLIST)
	$(CHECK_GATING) --floor $(LP_GATING_FLOOR) $(E3_CHECK_NETLIST)
