# ==============================================================================
# lp_clock.mk
# Clock latency, skew and clock power of release 2.2
# ==============================================================================

.PHONY: lp-latency-skew lp-latency-skew-bad lp-power-split lp-spare-power lp-spare-power-bad

LP_CLOCK_BUILD ?= build/lp_clock

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

LP_LATENCY_PS  := 370
LP_SKEW_PS     := 35
LP_SPARE_MW    := 0.10
LP_SRAMS       := 12

# The lanes' stage-4 registers are clocked late on purpose, by a buffer
# behind each of these gates (grade_1200.tcl). Where the buffer is kept, the
# gate's registers are left out of the skew.
LP_SKEW_GATES  ?= g_lane\[[0-9]+\]\.u_lane\.g_gate\[4\]\.u_gate\.u_icg

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# Release 2.0 is the bad input of every check here. The layouts are
# prerequisites by file only, so that no target starts a layout run.
LP_RELEASES      := 2.0 2.1 2.2 2.3
LP_LAYOUT_2.0    := build/$(DESIGN)_1200
LP_LAYOUT_2.1    := build/$(DESIGN)_1200_eco1
LP_LAYOUT_2.2    := $(L2_BUILD)
LP_LAYOUT_2.3    := build/$(DESIGN)_1200_lp_eco1
LP_CORNERS       := SS TT FF

# Release 2.2 unless another is named (LP_RELEASE=2.3)
LP_RELEASE       ?= 2.2

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------

# One corner a session, because a session with several mixes their delays in
# the arrival of a clock.
define lp_latency_corner
$$(LP_CLOCK_BUILD)/latency_$(1)/$(2).rpt: $$(LP_LAYOUT_$(1))/final.v $$(LP_LAYOUT_$(1))/final.spef \
        scripts/clock_latency.tcl constraints/ixu_1200_func.sdc constraints/ixu_func.sdc constraints/ixu_common.sdc
	@mkdir -p $$(@D)
	LATENCY_LIBERTY='$$(call library_sources,$(2)) $$(MACRO_LIBRARIES)' LATENCY_NETLIST=$$(LP_LAYOUT_$(1))/final.v \
	LATENCY_TOP=$$(DESIGN) LATENCY_SDC=constraints/ixu_1200_func.sdc LATENCY_SPEF=$$(LP_LAYOUT_$(1))/final.spef \
	LATENCY_CORNER=$(2) LATENCY_SKEW_GATES='$$(LP_SKEW_GATES)' LATENCY_REPORT=$$@.new \
	    $$(subst {script},scripts/clock_latency.tcl,$$(CHECK_STA)) > $$(@D)/$(2).log 2>&1 \
	    || { tail -n 20 $$(@D)/$(2).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach release,$(LP_RELEASES),$(foreach corner,$(LP_CORNERS),\
    $(eval $(call lp_latency_corner,$(release),$(corner)))))

lp_latency_reports = $(foreach corner,$(LP_CORNERS),--report $(corner)=$(LP_CLOCK_BUILD)/latency_$(1)/$(corner).rpt)
lp_latency_check = python3 scripts/check_clock_latency.py $(call lp_latency_reports,$(1)) \
    --latency-ps $(LP_LATENCY_PS) --skew-ps $(LP_SKEW_PS) --srams $(LP_SRAMS) \
    --label "release $(1) ($(LP_LAYOUT_$(1)))"

lp-latency-skew: $(foreach corner,$(LP_CORNERS),$(LP_CLOCK_BUILD)/latency_$(LP_RELEASE)/$(corner).rpt) \
        scripts/check_clock_latency.py
	$(call lp_latency_check,$(LP_RELEASE)) > $(LP_CLOCK_BUILD)/latency_$(LP_RELEASE)/latency.txt; \
	    status=$$?; cat $(LP_CLOCK_BUILD)/latency_$(LP_RELEASE)/latency.txt; exit $$status

# Release 2.0's tree is over the limits, so the check must fail on it, and
# on a limit rather than for want of a report.
lp-latency-skew-bad: $(foreach corner,$(LP_CORNERS),$(LP_CLOCK_BUILD)/latency_2.0/$(corner).rpt) scripts/check_clock_latency.py
	$(call lp_latency_check,2.0) > $(LP_CLOCK_BUILD)/latency_2.0/latency.txt; \
	    status=$$?; cat $(LP_CLOCK_BUILD)/latency_2.0/latency.txt; \
	    if [ $$status -eq 0 ]; then echo "lp-latency-skew-bad: release 2.0 passed"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "lp-latency-skew-bad: the check did not run"; exit 1; fi
	@echo "lp-latency-skew-bad: release 2.0 failed the limits"

# ------------------------------------------------------------------------------
# Clock power
# ------------------------------------------------------------------------------

# Releases 2.1, 2.2 and 2.3 are split as releases 1.1 and 2.0 are
# (power_split.mk), each with the power check's own activity of its layout,
# and compared with release 2.0.
define lp_split_release
SPLIT_LAYOUT_$(1)     := $$(LP_LAYOUT_$(1))
SPLIT_BUILD_$(1)      := $$(LP_CLOCK_BUILD)/split_$(1)
SPLIT_SDC_$(1)        := constraints/ixu_1200_func.sdc
SPLIT_PERIOD_$(1)     := 0.833
SPLIT_POWER_ARGS_$(1) := --period-ns 0.833
endef

$(foreach release,2.1 2.2 2.3,$(eval $(call lp_split_release,$(release))))
$(foreach release,2.1 2.2 2.3,$(eval $(call power_split_release,$(release))))

lp_split_files = $(SPLIT_BUILD_$(1))/power_split.rpt $(SPLIT_BUILD_$(1))/power_check.log

lp-power-split: $(call lp_split_files,2.0) $(call lp_split_files,$(LP_RELEASE)) scripts/lp_power_split.py \
        scripts/power_split.py
	python3 scripts/lp_power_split.py $(SPLIT_BUILD_$(LP_RELEASE))/power_split.rpt \
	    --check $(SPLIT_BUILD_$(LP_RELEASE))/power_check.log --base $(call lp_split_files,2.0) \
	    > $(LP_CLOCK_BUILD)/power_split_$(LP_RELEASE).txt.new || { cat $(LP_CLOCK_BUILD)/power_split_$(LP_RELEASE).txt.new; exit 1; }
	mv $(LP_CLOCK_BUILD)/power_split_$(LP_RELEASE).txt.new $(LP_CLOCK_BUILD)/power_split_$(LP_RELEASE).txt
	@cat $(LP_CLOCK_BUILD)/power_split_$(LP_RELEASE).txt

lp_spare_check = python3 scripts/lp_power_split.py $(SPLIT_BUILD_$(1))/power_split.rpt \
    --check $(SPLIT_BUILD_$(1))/power_check.log --spare-limit-mw $(LP_SPARE_MW)

lp-spare-power: $(call lp_split_files,$(LP_RELEASE)) scripts/lp_power_split.py scripts/power_split.py
	@mkdir -p $(LP_CLOCK_BUILD)
	$(call lp_spare_check,$(LP_RELEASE)) > $(LP_CLOCK_BUILD)/spare_power_$(LP_RELEASE).txt; \
	    status=$$?; tail -n 12 $(LP_CLOCK_BUILD)/spare_power_$(LP_RELEASE).txt; exit $$status

# Release 2.0's spare flops sit on the free-running tree, 0.51 mW at idle
# (Baroghila-IXU Integration Notes, section 10.5).
lp-spare-power-bad: $(call lp_split_files,2.0) scripts/lp_power_split.py scripts/power_split.py
	@mkdir -p $(LP_CLOCK_BUILD)
	$(call lp_spare_check,2.0) > $(LP_CLOCK_BUILD)/spare_power_2.0.txt; \
	    status=$$?; tail -n 12 $(LP_CLOCK_BUILD)/spare_power_2.0.txt; \
	    if [ $$status -eq 0 ]; then echo "lp-spare-power-bad: release 2.0 passed"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "lp-spare-power-bad: the check did not run"; exit 1; fi
	@echo "lp-spare-power-bad: release 2.0 failed the limit"
