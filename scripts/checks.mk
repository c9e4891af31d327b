# ==============================================================================
# checks.mk
# Targets of the project's own sign-off checks
# ==============================================================================

include tools/checks.mk

CHECK_BUILD   := build/checks
CHECK_NETLIST ?= $(CHECK_BUILD)/$(DESIGN)_final.v
CHECK_LAYOUT  ?= $(BUILD)/final.def
CHECK_SPEF    ?= $(BUILD)/final.spef
SCAN_NETLIST  ?= $(BUILD)/final.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
SCAN_BUILD    ?= build/scan

.PHONY: checks check-gating check-vt check-fourstate check-power check-scan

$(CHECK_BUILD)/$(DESIGN)_%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_VERILOG=$@ $(PNR) scripts/write_netlist.tcl > $(CHECK_BUILD)/write_netlist.log 2>&1

check-gating: $(CHECK_NETLIST)
	python3 scripts/check_gating.py $<

check-vt: $(CHECK_LAYOUT)
	python3 scripts/check_vt.py $<

# The RTL half runs the release's own copy of the sources in RTL_ROOT.
check-fourstate: $(CHECK_NETLIST)
	$(CHECK_ENV) python3 scripts/check_fourstate.py --work $(CHECK_BUILD)/fourstate \
	    --rtl "$(addprefix $(RTL_ROOT),$(RTL))" $<

# A speed grade passes its own constraints and core_clk period, since the
# bench runs at 900 ps when it is given no period. A release with patched
# sources drives its netlist with its own testbench from BENCH_ROOT.
POWER_ARGS = $(if $(GRADE),--sdc $(FUNC_SDC) --period-ns $(CORE_PERIOD_NS))

check-power: $(CHECK_NETLIST)
	$(CHECK_ENV) python3 scripts/check_power.py --work $(CHECK_BUILD)/power $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	    $(if $(BENCH_ROOT),--sources $(BENCH_ROOT)) $(POWER_ARGS) $<

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(CHECK_ENV) python3 scripts/check_scan.py --chains $(SCAN_CHAINS) --work $(SCAN_BUILD) $(SCAN_NETLIST)

checks: check-gating check-vt check-fourstate check-power check-scan
