# ==============================================================================
# probe.mk
# White-box testbench runs from random start states
# ==============================================================================

PROBE_BUILD ?= build/probe
PROBE_RTL   ?= rtl
PROBE_TB    ?= tb

.PHONY: check-probe

check-probe:
	$(CHECK_ENV) python3 scripts/check_probe.py --work $(PROBE_BUILD) --rtl $(PROBE_RTL) --tb $(PROBE_TB)
