# ==============================================================================
# power_split.mk
# Clock-tree and idle power by cell group, 1.1 against 2.0
# ==============================================================================

.PHONY: power-split power-split-1.1 power-split-2.0

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# The routed layouts are built by make eco (release 1.1) and make g2-final
# (release 2.0). They are prerequisites by file only, so that these targets
# never start a layout run of their own.
SPLIT_RELEASES      := 1.1 2.0
SPLIT_LAYOUT_1.1    := build/$(DESIGN)_eco1
SPLIT_LAYOUT_2.0    := build/$(DESIGN)_1200
SPLIT_BUILD_1.1     := build/power_split_eco1
SPLIT_BUILD_2.0     := build/power_split_1200
SPLIT_SDC_1.1       := constraints/ixu_func.sdc
SPLIT_SDC_2.0       := constraints/ixu_1200_func.sdc
SPLIT_PERIOD_1.1    := 0.9
SPLIT_PERIOD_2.0    := 0.833

# Release 1.1's power check gives the bench no period, which then runs at
# 900 ps, so its split does the same.
SPLIT_POWER_ARGS_1.1 :=
SPLIT_POWER_ARGS_2.0 := --period-ns 0.833

SPLIT_LIBERTY := $(call library_sources,TT) $(MACRO_LIBRARIES)

# ------------------------------------------------------------------------------
# Activity and split of each release
# ------------------------------------------------------------------------------

define power_split_release
$$(SPLIT_BUILD_$(1))/$$(DESIGN)_final.v: $$(SPLIT_LAYOUT_$(1))/final.odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DATABASE=$$< NETLIST_VERILOG=$$@ $$(PNR) scripts/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1

# The project's power check runs the bench and leaves the pin activity of
# every window in its work folder, which the split reads.
$$(SPLIT_BUILD_$(1))/power_check.log: $$(SPLIT_BUILD_$(1))/$$(DESIGN)_final.v $$(SPLIT_LAYOUT_$(1))/final.spef \
        scripts/check_power.py scripts/power_window.tcl $$(SPLIT_SDC_$(1))
	$$(CHECK_ENV) python3 scripts/check_power.py --work $$(SPLIT_BUILD_$(1))/power \
	    --spef $$(SPLIT_LAYOUT_$(1))/final.spef --sdc $$(SPLIT_SDC_$(1)) --sources $$(SPLIT_LAYOUT_$(1))/src/ \
	    $$(SPLIT_POWER_ARGS_$(1)) $$< > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@

$$(SPLIT_BUILD_$(1))/power_split.rpt: $$(SPLIT_BUILD_$(1))/power_check.log scripts/clock_power_split.tcl
	POWER_LIBERTY='$$(SPLIT_LIBERTY)' POWER_NETLIST=$$(SPLIT_BUILD_$(1))/$$(DESIGN)_final.v POWER_TOP=$$(DESIGN) \
	POWER_SDC=$$(SPLIT_SDC_$(1)) POWER_SPEF=$$(SPLIT_LAYOUT_$(1))/final.spef POWER_PERIOD_NS=$$(SPLIT_PERIOD_$(1)) \
	POWER_ACTIVITY='$$(foreach window,idle full,$$(window) $$(SPLIT_BUILD_$(1))/power/$$(window).saif)' \
	POWER_RELEASE=$(1) POWER_REPORT=$$@.new \
	    $$(subst {script},scripts/clock_power_split.tcl,$$(CHECK_STA)) > $$(SPLIT_BUILD_$(1))/power_split.log 2>&1 \
	    || { tail -n 20 $$(SPLIT_BUILD_$(1))/power_split.log; exit 1; }
	mv $$@.new $$@

power-split-$(1): $$(SPLIT_BUILD_$(1))/power_split.rpt
	@cat $$<
endef

$(foreach release,$(SPLIT_RELEASES),$(eval $(call power_split_release,$(release))))

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

SPLIT_TABLE := build/power_split/power_split_table.txt

power-split: $(foreach release,$(SPLIT_RELEASES),$(SPLIT_BUILD_$(release))/power_split.rpt) scripts/power_split.py
	@mkdir -p $(dir $(SPLIT_TABLE))
	python3 scripts/power_split.py $(SPLIT_BUILD_1.1)/power_split.rpt $(SPLIT_BUILD_2.0)/power_split.rpt \
	    --checks $(SPLIT_BUILD_1.1)/power_check.log $(SPLIT_BUILD_2.0)/power_check.log \
	    > $(SPLIT_TABLE).new || { cat $(SPLIT_TABLE).new; exit 1; }
	mv $(SPLIT_TABLE).new $(SPLIT_TABLE)
	@cat $(SPLIT_TABLE)
