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
FLOW_LIB    := $(sort $(wildcard flow/lib/*.tcl))
SETUP       := flow/ixu/setup.tcl $(filter-out flow/lib/picture.tcl,$(FLOW_LIB)) $(PNR_HOOKS)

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
MACRO_LIBRARIES  := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

libraries: $(LIBRARIES) $(FAST_LIBRARIES)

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

SYNTH_ENV := TOP=$(DESIGN) \
    SYNTH_RTL="$(RTL)" \
    SYNTH_SDC=constraints/ixu_func.sdc \
    SYNTH_LIBERTY="$(LIBRARIES) $(MACRO_LIBRARIES)" \
    SYNTH_LEF="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
        $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef" \
    SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v \
    SYNTH_REPORTS=$(BUILD)/synth

.PHONY: libraries synth floorplan pdn scan place stitch cts route finish gds final picture \
    check-floorplan early

synth: libraries
	@mkdir -p $(BUILD)/synth
	$(call run_stage,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl $(LIBRARIES), \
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
	$(call run_stage,stitch,$(BUILD)/place.odb $(SETUP) $(CONSTRAINTS) flow/ixu/stitch.tcl, \
	    $(PNR) flow/ixu/stitch.tcl,$(BUILD)/stitch.odb $(BUILD)/scan_chains.txt)

cts: stitch
	$(call run_stage,cts,$(BUILD)/stitch.odb $(SETUP) $(CONSTRAINTS) $(FAST_LIBRARIES) flow/ixu/clock.tcl, \
	    $(PNR) flow/ixu/clock.tcl,$(BUILD)/cts.odb)
	@head -n 3 $(BUILD)/reports/cts_timing.rpt

route: cts
	$(call run_stage,route,$(BUILD)/cts.odb $(SETUP) $(CONSTRAINTS) flow/ixu/route.tcl, \
	    $(PNR) flow/ixu/route.tcl,$(BUILD)/route.odb)
	@head -n 3 $(BUILD)/reports/route_timing.rpt

finish: route
	$(call run_stage,finish,$(BUILD)/route.odb $(SETUP) $(CONSTRAINTS) flow/ixu/finish.tcl, \
	    $(PNR) flow/ixu/finish.tcl,$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v)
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

check-floorplan: finish
	python3 scripts/check_floorplan.py --setup flow/ixu/setup.tcl --lef-dir $(PLATFORM)/lef \
	    --chains $(BUILD)/scan_chains.txt --routed $(BUILD)/final.def $(BUILD)/place.def

early: stitch
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/stitch.def

include scripts/checks.mk
include tools/equivalence.mk

# ------------------------------------------------------------------------------
# Model, continuous integration and sign-off
# ------------------------------------------------------------------------------

.PHONY: model reference function check-flow ci signoff

model:
	bash model/murphi/run.sh

reference:
	python3 -m pytest -q model/test_model.py
	python3 model/check_recip.py
	python3 tests/cases/gen_vectors.py --check

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function

check-flow: final
	python3 scripts/check_flow.py --reports $(BUILD)/reports --pending signoff/pending

# The steps of one CI run, in order. .ci/run runs each and counts them.
CI_STEPS := reference function final check-flow check-floorplan early equivalence \
            check-gating check-vt check-fourstate check-scan

ci:
	@for step in $(CI_STEPS); do echo "== $$step"; $(MAKE) --no-print-directory $$step || exit 1; done

signoff: final
	$(SIGNOFF) run signoff/$(DESIGN).toml
	$(MAKE) --no-print-directory check-flow check-floorplan checks

# ------------------------------------------------------------------------------
# Pictures for the documents
# ------------------------------------------------------------------------------

# Drawn from the final DEF by the same KLayout Python as the GDS stream.
PICTURE_SCRIPT := $(STREAM) flow/lib/layout_picture.py $(BUILD)/final.def --lef-dir $(PLATFORM)/lef

.PHONY: readme-picture units-picture

readme-picture: final
	$(PICTURE_SCRIPT) --style floorplan --width 1200 --output doc/images/ixu_layout.png

units-picture: final
	$(PICTURE_SCRIPT) --style units --width 1600 --output doc/images/ixu_units.png
