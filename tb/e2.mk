# ==============================================================================
# e2.mk
# Release 2.1 testbench runs in the simulator
# ==============================================================================

# The twelve runs of design.json, with the grade's period added last as
# sign-off adds it. A comma in a name separates plusargs.
E2_BENCH_RUNS   := workload latency saturate reentry invalidate resets fpcorner axi backpressure \
                   random,seed=2 random,seed=3 fillrace
E2_BENCH_BUILD  := $(E2_BUILD)/bench
E2_BENCH_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
E2_NETLIST      ?= $(E2_BUILD)/final.v
E2_LOCKED_RTL   ?= $(E2_SOURCES)

# Runs of one file list, each judged as sign-off judges it: exit 0, one
# verdict line, BENCH PASS, and no ERROR line. The run's own closing line
# must name its test, so that a run that fell back to the default test
# fails, and a probe bench run must have checked a fill write.
# $(1) work folder holding files.f, $(2) top, $(3) runs
e2_bench_runs = failed=0; for run in $(3); do \
        plusargs="+test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CORE_PERIOD_NS_1200)"; \
        log=$(1)/$$run.log; \
        $(subst {files},$(1)/files.f,$(subst {top},$(2),$(subst {plusargs},$$plusargs,$(CHECK_SIM)))) \
            > $$log 2>&1; status=$$?; \
        verdicts=$$(grep -c '^BENCH ' $$log); \
        if [ $$status -eq 0 ] && [ $$verdicts -eq 1 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^ERROR' $$log \
        && grep -q "^$${run%%,*}: [0-9]* entries" $$log && ! grep -Eq '^probe: .* 0 (fill writes checked|for the set)' $$log; then \
            echo "$$run: BENCH PASS$$(grep '^probe: ' $$log | sed 's/^probe:/;/')"; \
        else \
            echo "$$run: failed, exit $$status, $$verdicts verdicts (log $$log)"; grep -m 3 '^ERROR' $$log; \
            failed=$$((failed + 1)); \
        fi; \
    done; \
    echo "$(1): $$(( $(words $(3)) - failed )) of $(words $(3)) runs passed"; [ $$failed -eq 0 ]

.PHONY: e2-reference e2-locked-bench e2-locked-netlist e2-fill-check e2-fill-check-bad e2-fill-set-check-bad \
        e2-fill-set-stall

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

e2-reference: e2-sources
	cd $(E2_SOURCES) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# ------------------------------------------------------------------------------
# Locked testbench
# ------------------------------------------------------------------------------

# Release 2.0's testbench (release 1.1's patch) as it stands in the 2.0
# copies, on 2.1's RTL. With CACHE never written the block is release 2.0.
# E2_LOCKED_RTL=DIR runs another copy of the RTL.
e2-locked-bench: e2-sources
	@mkdir -p $(E2_BENCH_BUILD)/locked
	@printf '%s\n' $(addprefix $(E2_LOCKED_RTL)/,$(RTL)) $(E2_BENCH_MODELS) $(G2_SOURCES)/tb/ixu_tb.sv \
	    > $(E2_BENCH_BUILD)/locked/files.f
	@$(call e2_bench_runs,$(E2_BENCH_BUILD)/locked,ixu_tb,$(E2_BENCH_RUNS))

# The same testbench on a netlist with the kit's cell models, at zero delay.
# It reads the ECO netlist unless E2_NETLIST names another, such as release
# 2.0's build/ixu_1200/final.v.
e2-locked-netlist: g2-sources
	@test -f $(E2_NETLIST) || { echo "e2-locked-netlist: no netlist $(E2_NETLIST)"; exit 1; }
	@mkdir -p $(E2_BENCH_BUILD)/netlist
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); from gate_files import write_file_list; \
	    write_file_list(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])' \
	    $(E2_NETLIST) $(E2_BENCH_BUILD)/netlist $(FLOW_HOME) $(G2_SOURCES)/rtl/ixu_pkg.sv $(G2_SOURCES)/tb/ixu_tb.sv
	@mv $(E2_BENCH_BUILD)/netlist/gate.f $(E2_BENCH_BUILD)/netlist/files.f
	@echo "e2-locked-netlist: $(E2_NETLIST)"
	@$(call e2_bench_runs,$(E2_BENCH_BUILD)/netlist,ixu_tb,$(E2_BENCH_RUNS))

# ------------------------------------------------------------------------------
# Fill write source
# ------------------------------------------------------------------------------

# The probe bench checks at every fill write that the fill receive register
# and the hit-stage ID register hold the same instance, and that the valid
# bit's set (fill_set) equals the hit stage's set (stage_set). Sign-off's
# bench may not reach inside the design, so the checks run here over the
# twelve runs.
e2-fill-check: e2-sources
	@mkdir -p $(E2_BENCH_BUILD)/fill
	@printf '%s\n' $(addprefix $(E2_SOURCES)/,$(RTL)) $(E2_BENCH_MODELS) \
	    $(E2_SOURCES)/tb/ixu_tb.sv $(E2_SOURCES)/tb/ixu_probe_tb.sv > $(E2_BENCH_BUILD)/fill/files.f
	@$(call e2_bench_runs,$(E2_BENCH_BUILD)/fill,ixu_probe_tb,$(E2_BENCH_RUNS))
	@id_total=0; set_total=0; \
	for run in $(E2_BENCH_RUNS); do \
	    counts=$$(sed -nE 's/^probe: .* ([0-9]+) fill writes checked for the ID, ([0-9]+) for the set$$/\1 \2/p' \
	        $(E2_BENCH_BUILD)/fill/$$run.log); \
	    [ -n "$$counts" ] || { echo "e2-fill-check: no fill write counts in $$run.log"; exit 1; }; \
	    id_total=$$((id_total + $${counts% *})); set_total=$$((set_total + $${counts#* })); \
	done; \
	echo "e2-fill-check: $$id_total fill writes checked for the ID, $$set_total for the set"

# A copy of the RTL whose fill response is used without its ID compared must
# fail the check: the invalidate run sends a response of another instance
# while a request is outstanding.
E2_FILL_BAD := $(E2_BENCH_BUILD)/fill_bad

e2-fill-check-bad: e2-sources
	@rm -rf $(E2_FILL_BAD) && mkdir -p $(E2_FILL_BAD)
	@cp -r $(E2_SOURCES)/rtl $(E2_FILL_BAD)/
	patch -s -p1 -d $(E2_FILL_BAD) -i $(CURDIR)/eco2/faults/fill_response_unmatched.patch
	@printf '%s\n' $(addprefix $(E2_FILL_BAD)/,$(RTL)) $(E2_BENCH_MODELS) \
	    $(E2_SOURCES)/tb/ixu_tb.sv $(E2_SOURCES)/tb/ixu_probe_tb.sv > $(E2_FILL_BAD)/files.f
	@if ( $(call e2_bench_runs,$(E2_FILL_BAD),ixu_probe_tb,invalidate) ) > $(E2_FILL_BAD)/result.txt 2>&1; then \
	    cat $(E2_FILL_BAD)/result.txt; echo "e2-fill-check-bad: the planted slip passed"; exit 1; fi
	@cat $(E2_FILL_BAD)/result.txt
	@grep -q '^ERROR .*: fill write with response_id 430011 and hit-stage instance_id 430010' $(E2_FILL_BAD)/invalidate.log \
	    || { echo "e2-fill-check-bad: the run failed, but not on the fill write check"; exit 1; }
	@echo "e2-fill-check-bad: the fill write check found the planted slip"

# A copy of the RTL whose fill_set is loaded from the entry's set when the
# hit stage moves must fail the set check. An entry that waits in the hit
# stage across a change keeps the old mode's set for its refetched fill.
E2_FILL_SET_BAD := $(E2_BENCH_BUILD)/fill_set_bad

e2-fill-set-check-bad: e2-sources
	@rm -rf $(E2_FILL_SET_BAD) && mkdir -p $(E2_FILL_SET_BAD)
	@cp -r $(E2_SOURCES)/rtl $(E2_FILL_SET_BAD)/
	patch -s -p1 -d $(E2_FILL_SET_BAD) -i $(CURDIR)/eco2/faults/fill_set_at_move.patch
	@printf '%s\n' $(addprefix $(E2_FILL_SET_BAD)/,$(RTL)) $(E2_BENCH_MODELS) \
	    $(E2_SOURCES)/tb/ixu_tb.sv $(E2_SOURCES)/tb/ixu_probe_tb.sv > $(E2_FILL_SET_BAD)/files.f
	@if ( $(call e2_bench_runs,$(E2_FILL_SET_BAD),ixu_probe_tb,fillrace) ) > $(E2_FILL_SET_BAD)/result.txt 2>&1; then \
	    cat $(E2_FILL_SET_BAD)/result.txt; echo "e2-fill-set-check-bad: the planted slip passed"; exit 1; fi
	@cat $(E2_FILL_SET_BAD)/result.txt
	@grep -q '^ERROR .*: fill write with fill_set [0-9a-f]* and hit-stage stage_set [0-9a-f]*' $(E2_FILL_SET_BAD)/fillrace.log \
	    || { echo "e2-fill-set-check-bad: the run failed, but not on the fill set check"; exit 1; }
	@echo "e2-fill-set-check-bad: the fill set check found the planted slip"

# A copy of the RTL whose fill_set holds while the pipeline is stalled. A
# fill written after a stall that lasts from cycle N+1 of a change up to the
# write then sets the old mode's valid bit. The target passes only when a run of sign-off's
# testbench fails on the copy. The probe bench's result is shown beside it.
E2_FILL_STALL := $(E2_BENCH_BUILD)/fill_set_stall

e2-fill-set-stall: e2-sources
	@rm -rf $(E2_FILL_STALL) && mkdir -p $(E2_FILL_STALL)/bench $(E2_FILL_STALL)/probe
	@cp -r $(E2_SOURCES)/rtl $(E2_FILL_STALL)/
	patch -s -p1 -d $(E2_FILL_STALL) -i $(CURDIR)/eco2/faults/fill_set_stall_hold.patch
	@printf '%s\n' $(addprefix $(E2_FILL_STALL)/,$(RTL)) $(E2_BENCH_MODELS) \
	    $(E2_SOURCES)/tb/ixu_tb.sv > $(E2_FILL_STALL)/bench/files.f
	@printf '%s\n' $(addprefix $(E2_FILL_STALL)/,$(RTL)) $(E2_BENCH_MODELS) \
	    $(E2_SOURCES)/tb/ixu_tb.sv $(E2_SOURCES)/tb/ixu_probe_tb.sv > $(E2_FILL_STALL)/probe/files.f
	@( $(call e2_bench_runs,$(E2_FILL_STALL)/probe,ixu_probe_tb,$(E2_BENCH_RUNS)) ) > $(E2_FILL_STALL)/probe/result.txt 2>&1; \
	    grep -v 'BENCH PASS' $(E2_FILL_STALL)/probe/result.txt
	@if ( $(call e2_bench_runs,$(E2_FILL_STALL)/bench,ixu_tb,$(E2_BENCH_RUNS)) ) > $(E2_FILL_STALL)/bench/result.txt 2>&1; then \
	    tail -1 $(E2_FILL_STALL)/bench/result.txt; echo "e2-fill-set-stall: the planted slip passed sign-off's testbench"; exit 1; fi
	@grep -v 'BENCH PASS' $(E2_FILL_STALL)/bench/result.txt
	@echo "e2-fill-set-stall: sign-off's testbench found the planted slip"
