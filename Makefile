# ==============================================================================
# Makefile
# Build of the ixu block
# ==============================================================================

include tools/tools.mk

DESIGN    := ixu
BUILD     := build/$(DESIGN)
THREADS   := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7

export BUILD_DIR := $(BUILD)
export FLOW_HOME THREADS

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL         := rtl/ixu_pkg.sv $(filter-out rtl/ixu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# A speed grade other than 1.11 GHz (GRADE=1200) builds from its own copy of
# the sources, with its own constraints and the settings of
# flow/ixu/grade_$(GRADE).tcl, which setup.tcl reads when IXU_GRADE is set.
GRADE       ?=
RTL_ROOT    ?=
FUNC_SDC    := $(if $(GRADE),constraints/ixu_$(GRADE)_func.sdc,constraints/ixu_func.sdc)
export IXU_GRADE := $(GRADE)

# core_clk period of each grade in ns, as its constraints and limits state it
CORE_PERIOD_NS_1200 := 0.833
CORE_PERIOD_NS      := $(if $(GRADE),$(CORE_PERIOD_NS_$(GRADE)),0.9)
FLOW_LIB    := $(sort $(wildcard flow/lib/*.tcl))
SETUP_EXTRA ?=
SETUP       := flow/ixu/setup.tcl $(filter-out flow/lib/picture.tcl,$(FLOW_LIB)) $(PNR_HOOKS) $(SETUP_EXTRA)
ifneq ($(GRADE),)
SETUP       += flow/ixu/grade_$(GRADE).tcl views/ixu.lef
endif

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow and fast corners of every flavour, unpacked into the build folder.
LIBRARY_GROUPS   := AO INVBUF OA SIMPLE SEQ
LIBRARY_FLAVOURS := RVT LVT SLVT
library_sources   = $(foreach flavour,$(LIBRARY_FLAVOURS),$(foreach group,$(LIBRARY_GROUPS), \
    $(firstword $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_*.lib*))))
LIBRARIES        := $(patsubst %.gz,%,$(addprefix $(BUILD)/lib/,$(notdir $(call library_sources,SS))))
FAST_LIBRARIES   := $(patsubst %.gz,%,$(addprefix $(BUILD)/lib/,$(notdir $(call library_sources,FF))))
TYPICAL_LIBRARIES := $(patsubst %.gz,%,$(addprefix $(BUILD)/lib/,$(notdir $(call library_sources,TT))))
MACRO_LIBRARIES  := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

libraries: $(LIBRARIES) $(FAST_LIBRARIES)

typical-libraries: $(TYPICAL_LIBRARIES)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its command has
# changed since its last good run, whatever the files' dates.
define run_stage
	@mkdir -p $(BUILD)/logs
	@sum=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$sum" ] \
	    && ls $(4) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    rm -f $(BUILD)/$(1).stamp; \
	    if ! /usr/bin/time -f "$(1): %e s, peak %M kB" -o $(BUILD)/logs/$(1).time env \
	        $(3) > $(BUILD)/logs/$(1).log 2>&1; then \
	        tail -n 20 $(BUILD)/logs/$(1).log; exit 1; \
	    fi; \
	    cat $(BUILD)/logs/$(1).time; \
	    echo "$$sum" > $(BUILD)/$(1).stamp; \
	fi
endef

# The ECO's synthesis sets its own sources and folder.
synth_sources = $(addprefix $(RTL_ROOT),$(RTL))
synth_folder  = $(BUILD)/synth

SYNTH_ENV = TOP=$(DESIGN) \
    SYNTH_RTL="$(synth_sources)" \
    SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_LIBERTY="$(LIBRARIES) $(MACRO_LIBRARIES)" \
    SYNTH_LEF="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
        $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef" \
    SYNTH_NETLIST=$(synth_folder)/$(DESIGN).v \
    SYNTH_REPORTS=$(synth_folder)

# A release may build its stitch, clock and finish stages by scripts of its
# own.
STITCH_SCRIPT ?= flow/ixu/stitch.tcl
CTS_SCRIPT    ?= flow/ixu/clock.tcl
FINISH_SCRIPT ?= flow/ixu/finish.tcl

.PHONY: libraries synth floorplan pdn scan place stitch cts route finish gds final picture \
    check-floorplan early

synth: libraries
	@mkdir -p $(BUILD)/synth
	$(call run_stage,synth,$(synth_sources) $(CONSTRAINTS) tools/synth.tcl $(LIBRARIES), \
	    $(SYNTH_ENV) $(SYNTH),$(BUILD)/synth/$(DESIGN).v)
	@cat $(BUILD)/synth/units.rpt

floorplan: synth
	$(call run_stage,floorplan,$(BUILD)/synth/$(DESIGN).v $(SETUP) $(CONSTRAINTS) flow/ixu/floorplan.tcl, \
	    $(PNR) flow/ixu/floorplan.tcl,$(BUILD)/floorplan.odb)

pdn: floorplan
	$(call run_stage,pdn,$(BUILD)/floorplan.odb $(SETUP) flow/ixu/pdn.tcl, \
	    $(PNR) flow/ixu/pdn.tcl,$(BUILD)/pdn.odb)

scan: pdn
	$(call run_stage,scan,$(BUILD)/pdn.odb $(SETUP) flow/ixu/scan.tcl, \
	    $(PNR) flow/ixu/scan.tcl,$(BUILD)/scan.odb)

place: scan
	$(call run_stage,place,$(BUILD)/scan.odb $(SETUP) $(CONSTRAINTS) flow/ixu/place.tcl, \
	    $(PNR) flow/ixu/place.tcl,$(BUILD)/place.odb $(BUILD)/place.def)
	@head -n 2 $(BUILD)/reports/place_timing.rpt

stitch: place
	$(call run_stage,stitch,$(BUILD)/place.odb $(SETUP) $(CONSTRAINTS) $(STITCH_SCRIPT), \
	    $(PNR) $(STITCH_SCRIPT),$(BUILD)/stitch.odb $(BUILD)/scan_chains.txt)

cts: stitch
	$(call run_stage,cts,$(BUILD)/stitch.odb $(SETUP) $(CONSTRAINTS) $(FAST_LIBRARIES) $(CTS_SCRIPT), \
	    $(PNR) $(CTS_SCRIPT),$(BUILD)/cts.odb)
	@head -n 3 $(BUILD)/reports/cts_timing.rpt

route: cts
	$(call run_stage,route,$(BUILD)/cts.odb $(SETUP) $(CONSTRAINTS) flow/ixu/route.tcl, \
	    $(PNR) flow/ixu/route.tcl,$(BUILD)/route.odb)
	@head -n 3 $(BUILD)/reports/route_timing.rpt

finish: route
	$(call run_stage,finish,$(BUILD)/route.odb $(SETUP) $(CONSTRAINTS) $(FINISH_SCRIPT), \
	    $(PNR) $(FINISH_SCRIPT),$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v)
	@head -n 3 $(BUILD)/reports/final_timing.rpt
	$(call run_stage,shift_timing,$(BUILD)/final.odb $(SETUP) $(CONSTRAINTS) flow/ixu/timing.tcl, \
	    TIMING_MODE=shift $(PNR) flow/ixu/timing.tcl,$(BUILD)/reports/final_shift_timing.rpt)
	@head -n 3 $(BUILD)/reports/final_shift_timing.rpt
	$(call run_stage,worst_paths_func,$(BUILD)/final.odb $(SETUP) $(CONSTRAINTS) flow/ixu/worst_paths.tcl, \
	    TIMING_MODE=func $(PNR) flow/ixu/worst_paths.tcl,$(BUILD)/reports/worst_paths_func_hold.txt)
	$(call run_stage,worst_paths_shift,$(BUILD)/final.odb $(SETUP) $(CONSTRAINTS) flow/ixu/worst_paths.tcl, \
	    TIMING_MODE=shift $(PNR) flow/ixu/worst_paths.tcl,$(BUILD)/reports/worst_paths_shift_hold.txt)
	python3 flow/lib/worst_paths.py --reports $(BUILD)/reports --output $(BUILD)/reports/worst_paths.rpt

gds: finish
	$(call run_stage,gds,$(BUILD)/final.def flow/lib/stream_gds.py, \
	    $(STREAM) flow/lib/stream_gds.py $(BUILD)/final.def $(BUILD)/final.gds,$(BUILD)/final.gds)

final: gds
	$(call run_stage,final_picture,$(BUILD)/final.def flow/lib/picture.tcl, \
	    PICTURE_STAGE=final $(PICTURE) flow/lib/picture.tcl,$(BUILD)/final.png)

# ------------------------------------------------------------------------------
# Views and checks
# ------------------------------------------------------------------------------

picture: place
	PICTURE_STAGE=place $(PICTURE) flow/lib/picture.tcl

# The threshold voltage recovery of release 2.2's finish stage must stop
# when a swap costs hold. On a copy of the routed block, with the clock
# network's cells swapped too, the stage must fail on the hold slack.
RECOVERY_BAD := $(BUILD)_recovery_bad

.PHONY: recovery-bad

recovery-bad: route
	@rm -rf $(RECOVERY_BAD) && mkdir -p $(RECOVERY_BAD)/reports
	@cp $(BUILD)/route.odb $(BUILD)/route.spef $(RECOVERY_BAD)/ && ln -s $(abspath $(BUILD)/lib) $(RECOVERY_BAD)/lib
	@status=0; env BUILD_DIR=$(RECOVERY_BAD) VT_RECOVERY_PLANT=clock $(PNR) $(FINISH_SCRIPT) \
	    > $(RECOVERY_BAD)/finish.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "recovery-bad: the stage passed with the clock network's cells swapped"; exit 1; fi; \
	if ! grep -q "vt recovery: worst hold" $(RECOVERY_BAD)/finish.log; then \
	    tail -n 5 $(RECOVERY_BAD)/finish.log; echo "recovery-bad: the stage failed, but not on the hold slack"; exit 1; fi
	@grep "^vt recovery: round" $(RECOVERY_BAD)/finish.log
	@grep -o "vt recovery: worst hold.*" $(RECOVERY_BAD)/finish.log
	@echo "recovery-bad: the stage stopped on the hold slack with the clock network's cells swapped"

check-floorplan: finish
	python3 scripts/check_floorplan.py --setup flow/ixu/setup.tcl --lef-dir $(PLATFORM)/lef \
	    --chains $(BUILD)/scan_chains.txt --routed $(BUILD)/final.def $(BUILD)/place.def

early: stitch
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/stitch.def

include scripts/checks.mk
include tools/equivalence.mk
include tb/probe.mk
include scripts/power_split.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEWS_WORK   := $(BUILD)/views_work
VIEW_CHECK   := build/views_check
VIEW_THREADS := 4
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
TECH_LEF     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# Cell libraries of each corner, the SRAMs' typical views with every one
view_libraries_ss := $(LIBRARIES) $(MACRO_LIBRARIES)
view_libraries_tt := $(TYPICAL_LIBRARIES) $(MACRO_LIBRARIES)
view_libraries_ff := $(FAST_LIBRARIES) $(MACRO_LIBRARIES)

COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)

# The ECO builds its views by these rules in its own folder, from its own
# layout and its patched bench.
LAYOUT_TARGET ?= final
BENCH_ROOT    ?=

.PHONY: typical-libraries views views-lef views-sdc views-liberty views-copies views-power views-commit \
    views-check views-check-pins views-check-constraints views-check-timing views-check-faults

views: views-lef views-sdc views-liberty views-copies views-power
	@ls -l $(VIEWS)

views-lef: $(LAYOUT_TARGET)
	$(call run_stage,views_lef,$(BUILD)/final.odb $(SETUP) flow/ixu/abstract.tcl, \
	    THREADS=$(VIEW_THREADS) $(PNR) flow/ixu/abstract.tcl,$(VIEWS)/$(DESIGN).lef)

# Each mode and each corner is read in a session of its own.
views-sdc: $(LAYOUT_TARGET)
	$(call run_stage,views_sdc_func,$(BUILD)/final.odb $(BUILD)/final.spef $(SETUP) $(CONSTRAINTS) \
	    flow/ixu/export_sdc.tcl,TIMING_MODE=func THREADS=$(VIEW_THREADS) $(PNR) flow/ixu/export_sdc.tcl, \
	    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS_WORK)/$(DESIGN)_func_model.sdc)
	$(call run_stage,views_sdc_shift,$(BUILD)/final.odb $(BUILD)/final.spef $(SETUP) $(CONSTRAINTS) \
	    flow/ixu/export_sdc.tcl,TIMING_MODE=shift THREADS=$(VIEW_THREADS) $(PNR) flow/ixu/export_sdc.tcl, \
	    $(VIEWS)/$(DESIGN)_shift.sdc)

views-liberty: $(addprefix views-liberty-,$(VIEW_CORNERS))

views-liberty-%: views-sdc typical-libraries
	$(call run_stage,views_liberty_$*,$(BUILD)/final.odb $(BUILD)/final.spef $(VIEWS_WORK)/$(DESIGN)_func_model.sdc \
	    $(SETUP) flow/ixu/views.tcl $(view_libraries_$*),VIEW_CORNER=$* THREADS=$(VIEW_THREADS) $(PNR) flow/ixu/views.tcl, \
	    $(VIEWS)/$(DESIGN)_$*.lib)

# The layout, netlist and parasitics as the flow leaves them. The flow
# extracts once, with the platform's rules, and reads the one SPEF at every
# corner.
views-copies: $(LAYOUT_TARGET)
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/final.spef $(VIEWS)/$(DESIGN).spef

# The power check's own runs, with a report of every window
views-power: export SIM_COMMAND = $(CHECK_SIM)
views-power: export ACTIVITY_COMMAND = $(CHECK_ACTIVITY)
views-power: export STA_COMMAND = $(CHECK_STA)
views-power: $(LAYOUT_TARGET) $(CHECK_NETLIST)
	@mkdir -p $(VIEWS)
	$(call run_stage,views_power,$(CHECK_NETLIST) $(CHECK_SPEF) scripts/check_power.py scripts/power_window.tcl \
	    scripts/ixu_power_top.sv scripts/gate_files.py $(BENCH_ROOT)rtl/ixu_pkg.sv $(BENCH_ROOT)tb/ixu_tb.sv $(wildcard tb/models/*.sv), \
	    python3 scripts/check_power.py --work $(VIEWS_WORK)/power --spef $(CHECK_SPEF) \
	    --report $(VIEWS)/$(DESIGN)_power.rpt$(if $(BENCH_ROOT), --sources $(BENCH_ROOT)) $(POWER_ARGS) $(CHECK_NETLIST),$(VIEWS)/$(DESIGN)_power.rpt)
	@cat $(VIEWS)/$(DESIGN)_power.rpt

# The generated LEF and Liberty views are committed. One copy takes the
# latest build.
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

VIEWS_CHECK_ENV := READER_COMMAND='$(CHECK_READER)' STA_COMMAND='$(CHECK_TIMER)' \
                   LAYOUT_TIMER_COMMAND='$(CHECK_LAYOUT_TIMER)'
CHECK_VIEWS     := $(VIEWS_CHECK_ENV) $(STREAM) scripts/check_views.py

views-check: views-check-pins views-check-constraints views-check-timing views-check-faults

views-check-pins: views
	$(CHECK_VIEWS) pins --lef $(VIEWS)/$(DESIGN).lef --gds $(VIEWS)/$(DESIGN).gds \
	    --netlist $(VIEWS)/$(DESIGN).v --layer-map $(PLATFORM)/KLayout/asap7.lyt

views-check-constraints: views
	@for mode in $(VIEW_MODES); do \
	    report=$(BUILD)/reports/final_timing.rpt; \
	    [ $$mode = func ] || report=$(BUILD)/reports/final_$${mode}_timing.rpt; \
	    $(CHECK_VIEWS) constraints --mode $$mode --sdc $(VIEWS)/$(DESIGN)_$$mode.sdc --report $$report \
	        --slow $(view_libraries_ss) --fast $(view_libraries_ff) --netlist $(VIEWS)/$(DESIGN).v \
	        --spef $(VIEWS)/$(DESIGN).spef --work $(VIEW_CHECK)/$$mode || exit 1; \
	done

views-check-timing: views
	@for corner in $(VIEW_CORNERS); do \
	    case $$corner in ss) libraries="$(view_libraries_ss)";; tt) libraries="$(view_libraries_tt)";; \
	        ff) libraries="$(view_libraries_ff)";; esac; \
	    $(CHECK_VIEWS) timing --corner $$corner --view $(VIEWS)/$(DESIGN)_$$corner.lib --lef $(VIEWS)/$(DESIGN).lef \
	        --tech-lef $(TECH_LEF) --liberty $$libraries --netlist $(VIEWS)/$(DESIGN).v --spef $(VIEWS)/$(DESIGN).spef \
	        --sdc $(VIEWS_WORK)/$(DESIGN)_func_model.sdc --work $(VIEW_CHECK)/$$corner || exit 1; \
	done

# Each read-back has to find a planted fault and end with exit 1. A pass, or
# a run that cannot start, fails this target.
define expect_fault
	@status=0; $(2) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "views-check-faults: $(1): exit $$status, where 1 was due"; exit 1; fi; \
	echo "views-check-faults: $(1): found"
endef

FAULTS := $(VIEW_CHECK)/faults

views-check-faults: views-check-pins views-check-constraints views-check-timing
	@mkdir -p $(FAULTS)
	$(CHECK_VIEWS) move-pin $(VIEWS)/$(DESIGN).lef $(FAULTS)/$(DESIGN).lef --pin trv_ent_valid --dy 0.048
	$(call expect_fault,LEF with trv_ent_valid one M4 track off, \
	    $(CHECK_VIEWS) pins --lef $(FAULTS)/$(DESIGN).lef --gds $(VIEWS)/$(DESIGN).gds \
	    --netlist $(VIEWS)/$(DESIGN).v --layer-map $(PLATFORM)/KLayout/asap7.lyt)
	@period=$$(sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(VIEWS)/$(DESIGN)_func.sdc); \
	if [ -z "$$period" ]; then echo "views-check-faults: no core_clk period in $(VIEWS)/$(DESIGN)_func.sdc"; exit 1; fi; \
	longer=$$(awk -v p=$$period 'BEGIN { printf "%.4f", p + 5 }'); \
	sed "s/-name core_clk -period $$period /-name core_clk -period $$longer /" $(VIEWS)/$(DESIGN)_func.sdc \
	    > $(FAULTS)/$(DESIGN)_func.sdc; \
	if cmp -s $(VIEWS)/$(DESIGN)_func.sdc $(FAULTS)/$(DESIGN)_func.sdc; then \
	    echo "views-check-faults: the period fault was not planted"; exit 1; fi; \
	echo "views-check-faults: core_clk period $$period ps planted as $$longer ps"
	$(call expect_fault,func constraints with a core_clk period 5 ps longer than the view's, \
	    $(CHECK_VIEWS) constraints --mode func --sdc $(FAULTS)/$(DESIGN)_func.sdc \
	    --report $(BUILD)/reports/final_timing.rpt --slow $(view_libraries_ss) --fast $(view_libraries_ff) \
	    --netlist $(VIEWS)/$(DESIGN).v --spef $(VIEWS)/$(DESIGN).spef --work $(FAULTS)/func)
	$(call expect_fault,FF view against the SS flat run, \
	    $(CHECK_VIEWS) timing --corner ss --view $(VIEWS)/$(DESIGN)_ff.lib --lef $(VIEWS)/$(DESIGN).lef \
	    --tech-lef $(TECH_LEF) --liberty $(view_libraries_ss) --netlist $(VIEWS)/$(DESIGN).v \
	    --spef $(VIEWS)/$(DESIGN).spef --sdc $(VIEWS_WORK)/$(DESIGN)_func_model.sdc --flat $(VIEW_CHECK)/ss \
	    --work $(FAULTS)/ff_at_ss)

# ------------------------------------------------------------------------------
# Model, continuous integration and sign-off
# ------------------------------------------------------------------------------

.PHONY: model reference function eco-reference eco-function check-flow ci signoff signoff-2.1 signoff-2.0 signoff-1.0 signoff-1.1

model:
	bash model/murphi/run.sh

reference:
	python3 -m pytest -q model/test_model.py
	python3 model/check_recip.py
	python3 tests/cases/gen_vectors.py --check

# Releases 1.0 and 1.1 keep their lock, design and bench checks in CI. Their
# flows, the ECO stage, their equivalence and the rest of their sign-off run
# in make signoff-1.0 and make signoff-1.1.
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench --out build/ci/function

eco-reference: eco-sources
	cd $(ECO_SOURCES) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

eco-function: eco-sources
	$(SIGNOFF) run signoff/$(ECO).toml --only lock,design,bench --out build/ci/eco_function

check-flow: final
	python3 scripts/check_flow.py --reports $(BUILD)/reports --pending signoff/pending

# The steps of one CI run, in order. Release 2.2 runs its flow to GDS with
# its checks, equivalence and the locked bench on its RTL, and 2.3 its edit
# on that layout with its function checks, early sign-off, equivalence of
# its last netlist and own checks. Release 2.0 runs its flow to GDS with its
# checks, and 2.1 the locked bench on its RTL; 2.1's edit of the 2.0 layout,
# which 2.3's layout does not need, is left to make e2 and make signoff-2.1.
# 1.0 and 1.1 run their lock, design and bench checks. The early sign-off
# and function checks of 2.0 and 2.1 (make g2-early, make e2-function),
# whose constraints and RTL 2.3's own steps cover, are left out for time.
CI_STEPS := reference function eco-reference eco-function \
            g2-function g2-check-probe g2-final g2-check-flow g2-check-floorplan g2-equivalence \
            g2-check-gating g2-check-vt g2-check-fourstate g2-check-scan \
            e2-locked-bench \
            lp-locked-bench lp-final lp-check-flow lp-check-floorplan lp-check-spares lp-check-gating \
            lp-check-vt lp-check-recovery-bad lp-check-fourstate lp-check-scan lp-equivalence \
            e3-function e3-bench-bad e3 e3-check-flow e3-check-floorplan e3-early e3-equivalence \
            e3-check-gating-spares e3-check-vt e3-check-fourstate e3-check-scan

ci:
	@for step in $(CI_STEPS); do echo "== $$step"; $(MAKE) --no-print-directory $$step || exit 1; done

# The sign-off command compares the committed LEF and Liberty views with a
# new build of them, so those are built first. The other views and the
# read-back follow once it has passed. make signoff signs off the current
# release, 2.3, an edit of release 2.2's final layout, which is built
# first. make signoff-2.2, make signoff-2.1, make signoff-2.0, make
# signoff-1.1 and make signoff-1.0 sign off releases 2.2, 2.1, 2.0, 1.1 and
# 1.0 as they were released; 2.2's frozen ports and pins are compared with
# release 2.0's final layout, 2.1 is an edit of release 2.0's final layout,
# and 2.0's frozen ports and pins are compared with release 1.0's. The own
# checks of 2.3 all run (make -k), and make ends with an error if any fails.
signoff: e3
	$(E3_MAKE) views-lef views-liberty
	$(SIGNOFF) run signoff/$(E3).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory -k e3-check-flow e3-check-floorplan e3-checks e3-check-probe e3-views-check \
	    e3-check-spares e3-check-gating-spares e3-latency-skew e3-spare-power

signoff-2.2: g2-final lp-final
	$(L2_MAKE) views-lef views-liberty
	$(SIGNOFF) run signoff/$(L2).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory lp-check-flow lp-check-floorplan lp-checks lp-check-probe lp-views-check \
	    lp-check-spares lp-check-gating lp-latency-skew lp-spare-power

signoff-2.1: g2-final e2
	$(E2_MAKE) views-lef views-liberty
	$(SIGNOFF) run signoff/$(E2).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory e2-check-flow e2-check-floorplan e2-checks e2-check-probe e2-views-check

signoff-2.0: final g2-final
	$(G2_MAKE) views-lef views-liberty
	$(SIGNOFF) run signoff/$(G2).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory g2-check-flow g2-check-floorplan g2-checks g2-check-probe g2-views-check

signoff-1.1: eco
	$(ECO_MAKE) views-lef views-liberty
	$(SIGNOFF) run signoff/$(ECO).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-checks eco-views-check

signoff-1.0: final views-lef views-liberty
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-flow check-floorplan checks check-probe views views-check

# ------------------------------------------------------------------------------
# Release 1.1: hashed cache set as an ECO
# ------------------------------------------------------------------------------

# The 1.0 sources stay as they are. The patches in eco/ apply to copies in
# the ECO's build folder, which the ECO's synthesis, bench and sign-off read.
ECO           := $(DESIGN)_eco1
ECO_BUILD     := build/$(ECO)
ECO_SOURCES   := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(RTL) tb/ixu_tb.sv tb/ixu_probe_tb.sv $(wildcard tb/models/*.sv) \
                 $(wildcard model/*.py) $(wildcard tests/cases/*)

.PHONY: eco-sources

# The copies are made afresh and only files that differ are replaced, so
# that a run reading them meanwhile sees no gap. A lock keeps two makes from
# writing them at once.
eco-sources:
	@mkdir -p build
	@exec 9> build/.eco-sources.lock && flock 9 && \
	rm -rf $(ECO_SOURCES).new.$$PPID && \
	mkdir -p $(ECO_SOURCES).new.$$PPID $(ECO_SOURCES) && \
	cp --parents $(ECO_ORIGINALS) $(ECO_SOURCES).new.$$PPID && \
	for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: $$patch"; patch -s -p1 -d $(ECO_SOURCES).new.$$PPID < $$patch || exit 1; \
	done && \
	rsync -rc --delete $(ECO_SOURCES).new.$$PPID/ $(ECO_SOURCES)/ && \
	rm -rf $(ECO_SOURCES).new.$$PPID

# The patched RTL's synthesis is the reference of the ECO's equivalence
# proof. The layout keeps the 1.0 netlist and takes the change by hand.
ECO_RTL       := $(addprefix $(ECO_SOURCES)/,$(RTL))

.PHONY: eco-synth

eco-synth: synth_sources = $(ECO_RTL)
eco-synth: synth_folder  = $(ECO_BUILD)/synth
eco-synth: eco-sources libraries
	@mkdir -p $(ECO_BUILD)/synth
	$(call run_stage,eco1_synth,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl $(LIBRARIES), \
	    $(SYNTH_ENV) $(SYNTH),$(ECO_BUILD)/synth/$(DESIGN).v)

# The ECO's folder holds its layout under the names of the 1.0 folder, so
# that the timing, view and check scripts of 1.0 read it unchanged.
ECO_STAGE := BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS)

.PHONY: eco-layout eco-gds eco

$(ECO_BUILD)/lib: | libraries
	@mkdir -p $(ECO_BUILD)
	ln -sfn ../$(DESIGN)/lib $@

eco-layout: final $(ECO_BUILD)/lib
	$(call run_stage,eco1_layout,$(BUILD)/final.odb $(BUILD)/final.spef $(SETUP) $(CONSTRAINTS) flow/ixu/eco1.tcl, \
	    BUILD_DIR=$(BUILD) ECO_DIR=$(ECO_BUILD) $(PNR) flow/ixu/eco1.tcl, \
	    $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v)
	@head -n 3 $(ECO_BUILD)/reports/final_timing.rpt
	@cat $(ECO_BUILD)/reports/set_uses_after.rpt
	$(call run_stage,eco1_shift_timing,$(ECO_BUILD)/final.odb $(SETUP) $(CONSTRAINTS) flow/ixu/timing.tcl, \
	    TIMING_MODE=shift $(ECO_STAGE) $(PNR) flow/ixu/timing.tcl,$(ECO_BUILD)/reports/final_shift_timing.rpt)
	@head -n 3 $(ECO_BUILD)/reports/final_shift_timing.rpt

eco-gds: eco-layout
	$(call run_stage,eco1_gds,$(ECO_BUILD)/final.def flow/lib/stream_gds.py, \
	    $(STREAM) flow/lib/stream_gds.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds,$(ECO_BUILD)/final.gds)

eco: eco-synth eco-gds

# Views and own checks of the ECO run the 1.0 rules on the ECO's folder.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_TARGET=eco-built \
            RTL_ROOT=$(ECO_SOURCES)/ BENCH_ROOT=$(ECO_SOURCES)/ CHECK_BUILD=build/checks_eco1 VIEW_CHECK=build/views_check_eco1 \
            SCAN_CHAINS=$(BUILD)/scan_chains.txt SCAN_BUILD=build/scan_eco1 \
            PROBE_RTL=$(ECO_SOURCES)/rtl PROBE_TB=$(ECO_SOURCES)/tb PROBE_BUILD=build/probe_eco1

ECO_COMMITTED_VIEWS := views/eco1

.PHONY: eco-built eco-views eco-views-check eco-views-commit eco-checks eco-check-flow eco-check-floorplan

# Built by the caller before the ECO's own make
eco-built:

eco-views: eco
	$(ECO_MAKE) views

eco-views-check: eco-views
	$(ECO_MAKE) views-check

eco-views-commit: eco-views
	@mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_BUILD)/views/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/

eco-check-flow: eco
	python3 scripts/check_flow.py --reports $(ECO_BUILD)/reports --pending signoff/pending

# Placement is 1.0's, so the placed DEF and the chains are read from there.
eco-check-floorplan: eco
	python3 scripts/check_floorplan.py --setup flow/ixu/setup.tcl --lef-dir $(PLATFORM)/lef \
	    --chains $(BUILD)/scan_chains.txt --routed $(ECO_BUILD)/final.def $(BUILD)/place.def

eco-checks: eco eco-check-flow eco-check-floorplan
	$(ECO_MAKE) checks check-probe

# Sign-off's DRC check runs the deck on a draw of the windows and cannot be
# pointed at one. These windows of the edit hold rerouted wires over the
# store's SRAMs and were drawn by none of the seeds 0 to 34 (runs/eco-1.rst,
# section 6). The flow's deck runs on each, clipped from the 1.0 and the ECO
# GDS, and the ECO may add no marker. The -bad target plants an M5 square
# and must fail.
ECO_DRC_WINDOWS := 2,4 5,4 2,5 5,6 6,6 5,7 2,8 5,8 2,10
DRC_WINDOWS     := $(STREAM) scripts/drc_edit_windows.py --def $(BUILD)/final.def \
                   --before $(BUILD)/final.gds --after $(ECO_BUILD)/final.gds --deck $(PLATFORM)/drc/asap7.lydrc

.PHONY: eco-drc-windows eco-drc-windows-bad

eco-drc-windows: eco
	$(DRC_WINDOWS) --out build/drc_windows_eco1 $(ECO_DRC_WINDOWS)

eco-drc-windows-bad: eco
	@if $(DRC_WINDOWS) --plant --out build/drc_windows_bad 6,6 > build/drc_windows_bad.txt; then \
	    cat build/drc_windows_bad.txt; echo "eco-drc-windows-bad: the planted square passed"; exit 1; fi
	@cat build/drc_windows_bad.txt
	@grep -q "new marker: M5" build/drc_windows_bad.txt

# ------------------------------------------------------------------------------
# Pictures for the documents
# ------------------------------------------------------------------------------

# Drawn from the final DEF by the same KLayout Python as the GDS stream.
PICTURE_SCRIPT := $(STREAM) flow/lib/layout_picture.py $(BUILD)/final.def --lef-dir $(PLATFORM)/lef

.PHONY: readme-picture units-picture eco-picture

readme-picture: final
	$(PICTURE_SCRIPT) --style floorplan --width 1200 --output doc/images/ixu_layout.png

units-picture: final
	$(PICTURE_SCRIPT) --style units --width 1600 --output doc/images/ixu_units.png

# The ECO's added cells and the windows of its edit, marked by whether a
# sign-off DRC run drew them. The table is eco_windows.py's output over the
# DRC runs of the edit, committed in runs/ (runs/eco-1.rst, section 6).
eco-picture: eco
	$(STREAM) flow/lib/layout_picture.py $(ECO_BUILD)/final.def --lef-dir $(PLATFORM)/lef --style eco \
	    --windows runs/eco-1-windows.txt --width 1400 --output doc/images/ixu_eco1_edit.png

# ------------------------------------------------------------------------------
# Release 2.0: the 1.20 GHz speed grade
# ------------------------------------------------------------------------------

# Release 1.1's function at 833 ps, as a new implementation. Its sources are
# release 1.1's (the 1.0 files with the patches in eco/), with the patches in
# speed/ on top, in the grade's build folder. The stages are 1.0's, run by a
# make of their own on that folder with the grade's constraints and settings.
G2          := $(DESIGN)_1200
G2_BUILD    ?= build/$(G2)
G2_SOURCES  := $(G2_BUILD)/src
G2_PATCHES  := $(sort $(wildcard speed/*.patch))
G2_MAKE     := $(MAKE) --no-print-directory GRADE=1200 BUILD=$(G2_BUILD) RTL_ROOT=$(G2_SOURCES)/ \
               BENCH_ROOT=$(G2_SOURCES)/ CHECK_BUILD=build/checks_1200 VIEW_CHECK=build/views_check_1200 \
               SCAN_BUILD=build/scan_1200 EQUIV_DIR=build/eqcheck_1200 PROBE_RTL=$(G2_SOURCES)/rtl \
               PROBE_TB=$(G2_SOURCES)/tb PROBE_BUILD=build/probe_1200

.PHONY: g2-sources g2-synth g2-place g2-final

g2-sources: eco-sources
	@rm -rf $(G2_SOURCES).new.$$PPID
	@mkdir -p $(G2_SOURCES).new.$$PPID $(G2_SOURCES)
	@rsync -r $(ECO_SOURCES)/ $(G2_SOURCES).new.$$PPID/
	@for patch in $(G2_PATCHES); do \
	    echo "g2-sources: $$patch"; patch -s -p1 -d $(G2_SOURCES).new.$$PPID < $$patch || exit 1; \
	done
	@rsync -rc --delete $(G2_SOURCES).new.$$PPID/ $(G2_SOURCES)/
	@rm -rf $(G2_SOURCES).new.$$PPID

g2-synth: g2-sources
	$(G2_MAKE) synth

g2-place: g2-sources
	$(G2_MAKE) place

g2-final: g2-sources
	$(G2_MAKE) final

# Setup slack of every end at SS by unit, and the twenty worst paths, at the
# placement, the clock tree and the routed block (runs/ records them).
G2_HISTOGRAM_STAGES := place cts final

.PHONY: g2-histogram

g2-histogram: g2-final
	@for stage in $(G2_HISTOGRAM_STAGES); do \
	    HISTOGRAM_STAGE=$$stage BUILD_DIR=$(G2_BUILD) IXU_GRADE=1200 THREADS=$(THREADS) $(PNR) flow/ixu/histogram.tcl \
	        > $(G2_BUILD)/logs/histogram_$$stage.log 2>&1 || { tail -n 20 $(G2_BUILD)/logs/histogram_$$stage.log; exit 1; }; \
	    python3 flow/lib/histogram.py $(G2_BUILD)/reports/histogram_$$stage || exit 1; \
	done

# Own checks, views and their read-back run the 1.0 rules on the grade's
# folder, with its sources and bench.
.PHONY: g2-function g2-early g2-check-flow g2-check-floorplan g2-checks g2-check-probe g2-equivalence \
    g2-views g2-views-check g2-views-commit $(addprefix g2-check-,gating vt fourstate scan power)

g2-function: g2-sources
	$(SIGNOFF) run signoff/$(G2).toml --only lock,design,bench,coverage,mutants --out build/ci/g2_function

g2-early: g2-sources
	$(G2_MAKE) stitch
	$(SIGNOFF) run signoff/$(G2).toml --early $(G2_BUILD)/stitch.def --out build/ci/g2_early

g2-check-flow: g2-final
	python3 scripts/check_flow.py --reports $(G2_BUILD)/reports --pending signoff/pending

g2-check-floorplan: g2-sources
	$(G2_MAKE) check-floorplan

g2-check-gating g2-check-vt g2-check-fourstate g2-check-scan g2-check-power: g2-check-%: g2-sources
	$(G2_MAKE) check-$*

g2-checks: g2-sources
	$(G2_MAKE) checks

g2-check-probe: g2-sources
	$(G2_MAKE) check-probe

g2-equivalence: g2-sources
	$(G2_MAKE) equivalence

g2-views: g2-sources
	$(G2_MAKE) views

g2-views-check: g2-sources
	$(G2_MAKE) views-check

G2_COMMITTED_VIEWS := views/$(G2)

g2-views-commit: g2-views
	@mkdir -p $(G2_COMMITTED_VIEWS)
	cp $(addprefix $(G2_BUILD)/views/,$(COMMITTED_VIEWS)) $(G2_COMMITTED_VIEWS)/

# Release 2.0's synthesized netlist against release 1.1's RTL
.PHONY: g2-equivalence-1.1

g2-equivalence-1.1: g2-sources
	$(G2_MAKE) equivalence-1.1

# Picture of the release 2.0 layout, coloured by unit, with the spare cells
# marked.
.PHONY: g2-picture

g2-picture: g2-final
	$(STREAM) flow/lib/layout_picture.py $(G2_BUILD)/final.def --lef-dir $(PLATFORM)/lef --style units --spares \
	    --width 1600 --output doc/images/ixu_1200_units.png

# The spare cells of release 2.0 by type and place, for the integration
# notes: the flow's report with a header.
.PHONY: g2-spares-commit

g2-spares-commit: g2-final
	{ echo "# Generated by make g2-spares-commit from the stitch stage's report (flow/lib/spares.tcl, report_spares); do not edit."; \
	  echo "# Release 2.0 spare cells: instance, master and lower-left corner in um, then the count of each master."; \
	  cat $(G2_BUILD)/reports/spares.rpt; } > doc/ixu_1200_spares.txt

# ------------------------------------------------------------------------------
# Release 2.1: the direct-set mode as a metal-only ECO on release 2.0
# ------------------------------------------------------------------------------

# Release 2.0's sources stay as they are. The patches in eco2/ apply to a
# copy of them in the ECO's build folder, which its synthesis, bench and
# sign-off read. Release 2.0's routed database is the ECO's start.
E2          := $(DESIGN)_1200_eco1
E2_BUILD    := build/$(E2)
E2_SOURCES  := $(E2_BUILD)/src
E2_PATCHES  := $(sort $(wildcard eco2/*.patch))
E2_MAKE     := $(MAKE) --no-print-directory GRADE=1200 BUILD=$(E2_BUILD) RTL_ROOT=$(E2_SOURCES)/ \
               BENCH_ROOT=$(E2_SOURCES)/ CHECK_BUILD=build/checks_e2 VIEW_CHECK=build/views_check_e2 \
               SCAN_CHAINS=$(E2_BUILD)/scan_chains.txt SCAN_BUILD=build/scan_e2 EQUIV_DIR=build/eqcheck_e2 \
               PROBE_RTL=$(E2_SOURCES)/rtl PROBE_TB=$(E2_SOURCES)/tb PROBE_BUILD=build/probe_e2 LAYOUT_TARGET=e2-built

.PHONY: e2-sources e2-synth e2-built

e2-sources: g2-sources
	@rm -rf $(E2_SOURCES).new.$$PPID
	@mkdir -p $(E2_SOURCES).new.$$PPID $(E2_SOURCES)
	@rsync -r $(G2_SOURCES)/ $(E2_SOURCES).new.$$PPID/
	@for patch in $(E2_PATCHES); do \
	    echo "e2-sources: $$patch"; patch -s -p1 -d $(E2_SOURCES).new.$$PPID < $$patch || exit 1; \
	done
	@rsync -rc --delete $(E2_SOURCES).new.$$PPID/ $(E2_SOURCES)/
	@rm -rf $(E2_SOURCES).new.$$PPID

$(E2_BUILD)/lib: | g2-synth
	@mkdir -p $(E2_BUILD)
	ln -sfn ../$(G2)/lib $@

# 2.1's RTL synthesized at 833 ps: the reference of the ECO's equivalence.
e2-synth: e2-sources $(E2_BUILD)/lib
	$(E2_MAKE) synth

# Built by the caller before the ECO's own make
e2-built:

# The edit: the spare cells wired by flow/lib/eco2_plan.py's list on release
# 2.0's routed database, the CACHE flop moved onto cfg_clk and into chain 7,
# and the touched nets routed again (flow/ixu/eco2.tcl).
E2_STAGE     := BUILD_DIR=$(E2_BUILD) IXU_GRADE=1200 THREADS=$(THREADS)
E2_PLACEMENT := flow/ixu/eco2_placement.txt

.PHONY: e2-layout e2-gds e2

e2-layout: g2-final $(E2_BUILD)/lib
	@mkdir -p $(E2_BUILD)/reports
	$(call run_stage,e2_plan,build/ixu_1200/final.v build/ixu_1200/final.def flow/lib/eco2_plan.py $(E2_PLACEMENT), \
	    python3 flow/lib/eco2_plan.py build/ixu_1200/final.v build/ixu_1200/final.def --placement $(E2_PLACEMENT) \
	        --tcl $(E2_BUILD)/eco2_edits.tcl --table $(E2_BUILD)/reports/spares_used.rpt \
	        --nearest $(E2_BUILD)/reports/spares_nearest.rpt, \
	    $(E2_BUILD)/eco2_edits.tcl)
	$(call run_stage,e2_layout,build/ixu_1200/final.odb build/ixu_1200/final.spef build/ixu_1200/scan_chains.txt \
	        $(E2_BUILD)/eco2_edits.tcl $(SETUP) $(ECO_HOOKS) flow/ixu/grade_1200.tcl $(CONSTRAINTS) flow/ixu/eco2.tcl, \
	    BUILD_DIR=build/ixu_1200 ECO_DIR=$(E2_BUILD) IXU_GRADE=1200 THREADS=$(THREADS) $(PNR_ECO) flow/ixu/eco2.tcl, \
	    $(E2_BUILD)/final.odb $(E2_BUILD)/final.def $(E2_BUILD)/final.v $(E2_BUILD)/scan_chains.txt)
	@head -n 3 $(E2_BUILD)/reports/final_timing.rpt
	@cat $(E2_BUILD)/reports/paths_after.rpt
	$(call run_stage,e2_shift_timing,$(E2_BUILD)/final.odb $(SETUP) flow/ixu/grade_1200.tcl $(CONSTRAINTS) flow/ixu/timing.tcl, \
	    TIMING_MODE=shift $(E2_STAGE) $(PNR) flow/ixu/timing.tcl,$(E2_BUILD)/reports/final_shift_timing.rpt)

e2-gds: e2-layout
	$(call run_stage,e2_gds,$(E2_BUILD)/final.def flow/lib/stream_gds.py, \
	    $(STREAM) flow/lib/stream_gds.py $(E2_BUILD)/final.def $(E2_BUILD)/final.gds,$(E2_BUILD)/final.gds)

e2: e2-synth e2-gds

# Views and own checks of 2.1 run 2.0's rules on the ECO's folder.
.PHONY: e2-views e2-views-check e2-views-commit e2-checks e2-check-probe e2-check-flow e2-check-floorplan

e2-views: e2
	$(E2_MAKE) views

e2-views-check: e2-views
	$(E2_MAKE) views-check

E2_COMMITTED_VIEWS := views/$(E2)

e2-views-commit: e2-views
	@mkdir -p $(E2_COMMITTED_VIEWS)
	cp $(addprefix $(E2_BUILD)/views/,$(COMMITTED_VIEWS)) $(E2_COMMITTED_VIEWS)/

e2-check-flow: e2
	python3 scripts/check_flow.py --reports $(E2_BUILD)/reports --pending signoff/pending

# Placement is 2.0's, so the placed DEF is read from there.
e2-check-floorplan: e2
	python3 scripts/check_floorplan.py --setup flow/ixu/setup.tcl --lef-dir $(PLATFORM)/lef \
	    --chains $(E2_BUILD)/scan_chains.txt --routed $(E2_BUILD)/final.def $(G2_BUILD)/place.def

e2-checks: e2
	$(E2_MAKE) checks

e2-check-gating e2-check-vt e2-check-fourstate e2-check-scan e2-check-power: e2-check-%: e2
	$(E2_MAKE) check-$*

e2-function: e2-sources
	$(SIGNOFF) run signoff/$(E2).toml --only lock,design,bench,coverage,mutants --out build/ci/e2_function

# The ECO layout's netlist and 2.1's synthesis against 2.1's RTL, and release
# 2.0's layout shown to differ from it. The layout's proof ends undecided
# (exit 2): the seven copies of set_hash have no reset, and from free start
# states they may differ until the first edge, which the RTL's one register
# cannot. Not in CI; sign-off's equivalence check stands for it.
e2-equivalence: e2
	$(E2_MAKE) equivalence-edit equivalence-edit-base EQUIV_BASE_DATABASE=$(G2_BUILD)/final.odb

e2-check-probe: e2
	$(E2_MAKE) check-probe

# Release 2.1 testbench runs
include tb/e2.mk

# The placement table of the select gates, improved by trial ECO runs that
# move the gates on failing paths (flow/lib/eco2_search.py). Not part of the
# build: the table is committed, and make e2 reads it.
.PHONY: e2-search

e2-search: g2-final
	python3 flow/lib/eco2_search.py build/ixu_1200/final.v build/ixu_1200/final.def --start build/ixu_1200 \
	    --table $(E2_PLACEMENT) --layout "$(PNR_ECO)" --work build/e2_search

# Setup slack of every end at SS by unit on the routed 2.1 block, as for
# release 2.0 (make g2-histogram).
.PHONY: e2-histogram

e2-histogram: e2
	HISTOGRAM_STAGE=final BUILD_DIR=$(E2_BUILD) IXU_GRADE=1200 THREADS=$(THREADS) $(PNR) flow/ixu/histogram.tcl \
	    > $(E2_BUILD)/logs_histogram_final.log 2>&1 || { tail -n 20 $(E2_BUILD)/logs_histogram_final.log; exit 1; }
	python3 flow/lib/histogram.py $(E2_BUILD)/reports/histogram_final

# Layers whose shapes differ between release 2.0's and 2.1's GDS, and cells of
# the kit placed differently (none, for a metal-only change).
.PHONY: e2-layers

e2-layers: e2
	$(STREAM) scripts/gds_layer_diff.py $(G2_BUILD)/final.gds $(E2_BUILD)/final.gds > $(E2_BUILD)/reports/layers.rpt
	tail -n 3 $(E2_BUILD)/reports/layers.rpt

# The spare cells of release 2.0 with those that 2.1 uses, for the
# integration notes.
.PHONY: e2-spares-commit

e2-spares-commit: e2
	{ echo "# Generated by make e2-spares-commit (scripts/spares_left.py) from doc/ixu_1200_spares.txt and the ECO's table; do not edit."; \
	  echo "# Release 2.0's spare cells after the release 2.1 edit: instance, master, lower-left corner in um, and use."; \
	  python3 scripts/spares_left.py doc/ixu_1200_spares.txt $(E2_BUILD)/reports/spares_used.rpt; } > doc/ixu_1200_eco1_spares.txt

# DRC windows and picture of the release 2.1 edit
include flow/e2_layout.mk

# ------------------------------------------------------------------------------
# Release 2.2: clock power recovery at 833 ps
# ------------------------------------------------------------------------------

# Release 2.1's RTL (2.0's sources with the patches in eco2/) implemented
# again with a clock network planned for power. Patches in power/, if any,
# apply on top. The stages are 2.0's, with the stitch and clock stages and
# the settings of flow/ixu/grade_1200_lp.tcl of its own.
L2          := $(DESIGN)_1200_lp
L2_BUILD    := build/$(L2)
L2_SOURCES  := $(L2_BUILD)/src
L2_PATCHES  := $(sort $(wildcard power/*.patch))

# The layout repeats exactly at a fixed thread count, which every run of
# the release keeps.
L2_THREADS  := 4
L2_SETUP    := flow/ixu/grade_1200_lp.tcl flow/ixu/spares_lp.tcl flow/lib/spare_grid.py tools/layout_hooks.tcl
L2_MAKE     := $(MAKE) --no-print-directory GRADE=1200 IXU_GRADE=1200_lp BUILD=$(L2_BUILD) THREADS=$(L2_THREADS) \
               RTL_ROOT=$(L2_SOURCES)/ BENCH_ROOT=$(L2_SOURCES)/ CHECK_BUILD=build/checks_lp \
               VIEW_CHECK=build/views_check_lp SCAN_BUILD=build/scan_lp EQUIV_DIR=build/eqcheck_lp \
               PROBE_RTL=$(L2_SOURCES)/rtl PROBE_TB=$(L2_SOURCES)/tb PROBE_BUILD=build/probe_lp \
               PNR_HOOKS=tools/layout_hooks_lp.tcl SETUP_EXTRA="$(L2_SETUP)" \
               STITCH_SCRIPT=flow/ixu/stitch_lp.tcl CTS_SCRIPT=flow/ixu/clock_lp.tcl \
               FINISH_SCRIPT=flow/ixu/finish_lp.tcl

.PHONY: lp-sources lp-synth lp-place lp-stitch lp-cts lp-route lp-final lp-check-recovery-bad

lp-sources: e2-sources
	@rm -rf $(L2_SOURCES).new.$$PPID
	@mkdir -p $(L2_SOURCES).new.$$PPID $(L2_SOURCES)
	@rsync -r $(E2_SOURCES)/ $(L2_SOURCES).new.$$PPID/
	@for patch in $(L2_PATCHES); do \
	    echo "lp-sources: $$patch"; patch -s -p1 -d $(L2_SOURCES).new.$$PPID < $$patch || exit 1; \
	done
	@rsync -rc --delete $(L2_SOURCES).new.$$PPID/ $(L2_SOURCES)/
	@rm -rf $(L2_SOURCES).new.$$PPID

lp-synth: lp-sources
	$(L2_MAKE) synth

lp-place: lp-sources
	$(L2_MAKE) place

lp-stitch: lp-sources
	$(L2_MAKE) stitch

lp-cts: lp-sources
	$(L2_MAKE) cts

lp-route: lp-sources
	$(L2_MAKE) route

lp-final: lp-sources
	$(L2_MAKE) final

lp-check-recovery-bad: lp-sources
	$(L2_MAKE) recovery-bad

include scripts/lp_spares.mk
include scripts/lp_clock.mk
include tools/equivalence_lp.mk
include tb/lp.mk

# Clock trees of releases 1.1, 2.0 and 2.2 by gate, branch and depth (runs
# ct-1.1, ct-2.0 and ct-2.2 of runs/power-1.rst)
.PHONY: lp-clock-tree

lp-clock-tree: lp-final
	@mkdir -p build/clock_tree
	python3 scripts/clock_tree_report.py build/ixu/cts.def $(ECO_BUILD)/final.def > build/clock_tree/ct-1.1.txt
	python3 scripts/clock_tree_report.py $(G2_BUILD)/cts.def $(G2_BUILD)/final.def > build/clock_tree/ct-2.0.txt
	python3 scripts/clock_tree_report.py $(L2_BUILD)/cts.def $(L2_BUILD)/final.def > build/clock_tree/ct-2.2.txt
	@grep -A 8 '^totals' build/clock_tree/ct-2.2.txt
include flow/lp_trial.mk

# Views and own checks of 2.2 run 2.0's rules on its folder.
.PHONY: lp-views lp-views-check lp-views-commit lp-checks lp-check-probe lp-check-flow lp-check-floorplan \
    lp-check-vt lp-check-fourstate lp-check-scan lp-check-power lp-histogram lp-picture lp-spares-commit

lp-views: lp-final
	$(L2_MAKE) views

lp-views-check: lp-views
	$(L2_MAKE) views-check

L2_COMMITTED_VIEWS := views/$(L2)

lp-views-commit: lp-views
	@mkdir -p $(L2_COMMITTED_VIEWS)
	cp $(addprefix $(L2_BUILD)/views/,$(COMMITTED_VIEWS)) $(L2_COMMITTED_VIEWS)/

lp-check-flow: lp-final
	python3 scripts/check_flow.py --reports $(L2_BUILD)/reports --pending signoff/pending

lp-check-floorplan: lp-final
	$(L2_MAKE) check-floorplan

lp-checks: lp-final
	$(L2_MAKE) checks

lp-check-vt lp-check-fourstate lp-check-scan lp-check-power: lp-check-%: lp-final
	$(L2_MAKE) check-$*

# Setup slack of every end at SS by unit on the placed, clock-tree and routed
# 2.2 block, as for release 2.0 (make g2-histogram).
lp-histogram: lp-final
	@for stage in $(G2_HISTOGRAM_STAGES); do \
	    HISTOGRAM_STAGE=$$stage BUILD_DIR=$(L2_BUILD) IXU_GRADE=1200_lp THREADS=$(L2_THREADS) $(PNR) flow/ixu/histogram.tcl \
	        > $(L2_BUILD)/logs/histogram_$$stage.log 2>&1 || { tail -n 20 $(L2_BUILD)/logs/histogram_$$stage.log; exit 1; }; \
	    python3 flow/lib/histogram.py $(L2_BUILD)/reports/histogram_$$stage || exit 1; \
	done

# The layout by unit with the spare cells marked
lp-picture: lp-final
	$(STREAM) flow/lib/layout_picture.py $(L2_BUILD)/final.def --lef-dir $(PLATFORM)/lef --style units --spares \
	    --width 1600 --output doc/images/ixu_1200_lp_units.png

# The spare cells of release 2.2 by type and place, for the integration notes
lp-spares-commit: lp-final
	{ echo "# Generated by make lp-spares-commit from the stitch stage's report (flow/lib/spares.tcl, report_spares); do not edit."; \
	  echo "# Release 2.2 spare cells: instance, master and lower-left corner in um, then the count of each master."; \
	  cat $(L2_BUILD)/reports/spares.rpt; } > doc/ixu_1200_lp_spares.txt
include flow/lp_pictures.mk

# ------------------------------------------------------------------------------
# Release 2.3: AXI4-Lite responses in a cfg reset
# ------------------------------------------------------------------------------

# Release 2.2's RTL with the patches in eco3/, built as a metal-only edit of
# release 2.2's routed block with its spare cells.
E3          := $(DESIGN)_1200_lp_eco1
E3_BUILD    := build/$(E3)
E3_SOURCES  := $(E3_BUILD)/src
E3_PATCHES  := $(sort $(wildcard eco3/*.patch))
E3_MAKE     := $(MAKE) --no-print-directory GRADE=1200 IXU_GRADE=1200_lp BUILD=$(E3_BUILD) THREADS=$(L2_THREADS) \
               RTL_ROOT=$(E3_SOURCES)/ BENCH_ROOT=$(E3_SOURCES)/ CHECK_BUILD=build/checks_e3 \
               VIEW_CHECK=build/views_check_e3 SCAN_CHAINS=$(E3_BUILD)/scan_chains.txt SCAN_BUILD=build/scan_e3 \
               EQUIV_DIR=build/eqcheck_e3 PROBE_RTL=$(E3_SOURCES)/rtl PROBE_TB=$(E3_SOURCES)/tb \
               PROBE_BUILD=build/probe_e3 LAYOUT_TARGET=e3-built

.PHONY: e3-sources e3-synth e3-built

e3-sources: lp-sources
	@rm -rf $(E3_SOURCES).new.$$PPID
	@mkdir -p $(E3_SOURCES).new.$$PPID $(E3_SOURCES)
	@rsync -r $(L2_SOURCES)/ $(E3_SOURCES).new.$$PPID/
	@for patch in $(E3_PATCHES); do \
	    echo "e3-sources: $$patch"; patch -s -p1 -d $(E3_SOURCES).new.$$PPID < $$patch || exit 1; \
	done
	@rsync -rc --delete $(E3_SOURCES).new.$$PPID/ $(E3_SOURCES)/
	@rm -rf $(E3_SOURCES).new.$$PPID

$(E3_BUILD)/lib: | lp-synth
	@mkdir -p $(E3_BUILD)
	ln -sfn ../$(L2)/lib $@

# 2.3's RTL synthesized at 833 ps: the reference of the edit's equivalence
e3-synth: e3-sources $(E3_BUILD)/lib
	$(E3_MAKE) synth

# Built by the caller before the edit's own make
e3-built:

# The edit: the nearest spare cluster's AND2 and AO22 gate each response
# valid's next state with the cfg reset pin on release 2.2's routed block,
# and the touched nets are routed again (flow/ixu/eco3.tcl). Scan chains and
# clock trees stay 2.2's.
E3_STAGE := BUILD_DIR=$(E3_BUILD) IXU_GRADE=1200_lp THREADS=$(L2_THREADS)

.PHONY: e3-layout e3-gds e3

e3-layout: lp-final $(E3_BUILD)/lib
	@mkdir -p $(E3_BUILD)/reports
	$(call run_stage,e3_layout,$(L2_BUILD)/final.odb $(L2_BUILD)/final.spef $(SETUP) $(ECO_HOOKS) \
	        flow/ixu/grade_1200_lp.tcl $(CONSTRAINTS) flow/ixu/eco3.tcl, \
	    BUILD_DIR=$(L2_BUILD) ECO_DIR=$(E3_BUILD) IXU_GRADE=1200_lp THREADS=$(L2_THREADS) $(PNR_ECO) flow/ixu/eco3.tcl, \
	    $(E3_BUILD)/final.odb $(E3_BUILD)/final.def $(E3_BUILD)/final.v $(E3_BUILD)/final.spef)
	@cp $(L2_BUILD)/scan_chains.txt $(E3_BUILD)/scan_chains.txt
	@head -n 3 $(E3_BUILD)/reports/final_timing.rpt
	@cat $(E3_BUILD)/reports/edit.rpt $(E3_BUILD)/reports/paths_after.rpt
	$(call run_stage,e3_shift_timing,$(E3_BUILD)/final.odb $(SETUP) flow/ixu/grade_1200_lp.tcl $(CONSTRAINTS) flow/ixu/timing.tcl, \
	    TIMING_MODE=shift $(E3_STAGE) $(PNR) flow/ixu/timing.tcl,$(E3_BUILD)/reports/final_shift_timing.rpt)

e3-gds: e3-layout
	$(call run_stage,e3_gds,$(E3_BUILD)/final.def flow/lib/stream_gds.py, \
	    $(STREAM) flow/lib/stream_gds.py $(E3_BUILD)/final.def $(E3_BUILD)/final.gds,$(E3_BUILD)/final.gds)

e3: e3-synth e3-gds

include tools/equivalence_e3.mk

# DRC windows and picture of the release 2.3 edit
include flow/e3_layout.mk

# Release 2.3 testbench runs
include tb/e3.mk

# Views and own checks of 2.3 run 2.2's rules on the edit's folder.
.PHONY: e3-views e3-views-check e3-views-commit e3-checks e3-check-probe e3-check-flow e3-check-floorplan \
    e3-function e3-bench e3-early lp-early $(addprefix e3-check-,gating vt fourstate scan power)

e3-views: e3
	$(E3_MAKE) views

e3-views-check: e3-views
	$(E3_MAKE) views-check

E3_COMMITTED_VIEWS := views/$(E3)

e3-views-commit: e3-views
	@mkdir -p $(E3_COMMITTED_VIEWS)
	cp $(addprefix $(E3_BUILD)/views/,$(COMMITTED_VIEWS)) $(E3_COMMITTED_VIEWS)/

e3-check-flow: e3
	python3 scripts/check_flow.py --reports $(E3_BUILD)/reports --pending signoff/pending

# Placement is 2.2's, so the placed DEF is read from there.
e3-check-floorplan: e3
	python3 scripts/check_floorplan.py --setup flow/ixu/setup.tcl --lef-dir $(PLATFORM)/lef \
	    --chains $(E3_BUILD)/scan_chains.txt --routed $(E3_BUILD)/final.def $(L2_BUILD)/place.def

e3-checks: e3
	$(E3_MAKE) checks

e3-check-gating e3-check-vt e3-check-fourstate e3-check-scan e3-check-power: e3-check-%: e3
	$(E3_MAKE) check-$*

e3-check-probe: e3-sources
	$(E3_MAKE) check-probe

e3-function: e3-sources
	$(SIGNOFF) run signoff/$(E3).toml --only lock,design,bench,coverage,mutants --out build/ci/e3_function

# The flow places 2.2's block, and the edit places nothing, so both
# configurations are held to their constraints and taps on 2.2's stitched
# DEF.
lp-early: lp-sources
	$(L2_MAKE) stitch
	$(SIGNOFF) run signoff/$(L2).toml --early $(L2_BUILD)/stitch.def --out build/ci/lp_early

e3-early: e3-synth
	$(L2_MAKE) stitch
	$(SIGNOFF) run signoff/$(E3).toml --early $(L2_BUILD)/stitch.def --out build/ci/e3_early

# Clock latency, skew and spare flops' clock power of 2.3, by 2.2's rules
.PHONY: e3-latency-skew e3-spare-power

e3-latency-skew e3-spare-power: e3-%: e3
	$(MAKE) --no-print-directory lp-$* LP_RELEASE=2.3

# Layers whose shapes differ between release 2.2's and 2.3's GDS, and cells of
# the kit placed differently (none, for a metal-only change)
.PHONY: e3-layers

e3-layers: e3
	$(STREAM) scripts/gds_layer_diff.py $(L2_BUILD)/final.gds $(E3_BUILD)/final.gds > $(E3_BUILD)/reports/layers.rpt
	tail -n 3 $(E3_BUILD)/reports/layers.rpt
