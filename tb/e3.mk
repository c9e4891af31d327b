# ==============================================================================
# e3.mk
# Release 2.3 testbench runs in the simulator
# ==============================================================================

E3_BENCH_BUILD := $(E3_BUILD)/bench

.PHONY: e3-bench e3-bench-bad

# 2.3's testbench (eco3/bench.patch over 2.1's) on 2.3's RTL: the twelve runs
e3-bench: e3-sources
	@mkdir -p $(E3_BENCH_BUILD)/rtl
	@printf '%s\n' $(addprefix $(E3_SOURCES)/,$(RTL)) $(E2_BENCH_MODELS) $(E3_SOURCES)/tb/ixu_tb.sv \
	    > $(E3_BENCH_BUILD)/rtl/files.f
	@$(call e2_bench_runs,$(E3_BENCH_BUILD)/rtl,ixu_tb,$(E2_BENCH_RUNS))

# The same testbench on 2.2's RTL, which shows the valids in cycle f+1 of a
# cfg reset: the resets run must fail on them.
e3-bench-bad: e3-sources
	@mkdir -p $(E3_BENCH_BUILD)/bad
	@printf '%s\n' $(addprefix $(L2_SOURCES)/,$(RTL)) $(E2_BENCH_MODELS) $(E3_SOURCES)/tb/ixu_tb.sv \
	    > $(E3_BENCH_BUILD)/bad/files.f
	@if $(call e2_bench_runs,$(E3_BENCH_BUILD)/bad,ixu_tb,resets); then \
	    echo "e3-bench-bad: the resets run passed on 2.2's RTL"; exit 1; fi
	@grep -q '^ERROR .*AXI valid high in reset' $(E3_BENCH_BUILD)/bad/resets.log \
	    || { echo "e3-bench-bad: the resets run failed, but not on the AXI valids"; exit 1; }
	@grep -m 1 '^ERROR' $(E3_BENCH_BUILD)/bad/resets.log
	@echo "e3-bench-bad: 2.2's RTL failed the resets run on the AXI valids"
