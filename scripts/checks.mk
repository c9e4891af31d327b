# ==============================================================================
# checks.mk
# Targets of the project's own sign-off checks
# ==============================================================================

include tools/checks.mk

CHECK_BUILD   := build/checks
CHECK_NETLIST ?= $(CHECK_BUILD)/$(DESIGN)_place.v
CHECK_LAYOUT  ?= $(BUILD)/place.def
CHECK_SPEF    ?=

.PHONY: checks check-gating check-vt check-fourstate check-power

$(CHECK_BUILD)/$(DESIGN)_%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_VERILOG=$@ $(PNR) scripts/write_netlist.tcl > $(CHECK_BUILD)/write_netlist.log 2>&1

check-gating: $(CHECK_NETLIST)
	python3 scripts/check_gating.py $<

check-vt: $(CHECK_LAYOUT)
	python3 scripts/check_vt.py $<

check-fourstate: $(CHECK_NETLIST)
	$(CHECK_ENV) python3 scripts/check_fourstate.py --work $(CHECK_BUILD)/fourstate $<

check-power: $(CHECK_NETLIST)
	$(CHECK_ENV) python3 scripts/check_power.py --work $(CHECK_BUILD)/power $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) $<

checks: check-gating check-vt check-fourstate check-power
