# ==============================================================================
# lp.mk
# Release 2.2 testbench and sign-off runs
# ==============================================================================

LP_BENCH_BUILD := $(L2_BUILD)/bench
LP_BENCH_RUNS  ?= $(E2_BENCH_RUNS)
LP_NETLIST     ?= $(L2_BUILD)/final.v
LP_LOCKED_RTL  ?= $(L2_SOURCES)

.PHONY: lp-function lp-locked-bench lp-locked-netlist lp-check-probe

# ------------------------------------------------------------------------------
# Sign-off of the function
# ------------------------------------------------------------------------------

lp-function: lp-sources
	$(SIGNOFF) run signoff/$(L2).toml --only lock,design,bench,coverage,mutants,faults --out build/ci/lp_function

# ------------------------------------------------------------------------------
# Locked testbench
# ------------------------------------------------------------------------------

# Release 2.1's testbench (both locked patches) as it stands in the 2.1
# copies, on 2.2's RTL. LP_LOCKED_RTL=DIR runs another copy of the RTL, and
# LP_BENCH_RUNS a part of the twelve runs.
lp-locked-bench: lp-sources
	@mkdir -p $(LP_BENCH_BUILD)/locked
	@printf '%s\n' $(addprefix $(LP_LOCKED_RTL)/,$(RTL)) $(E2_BENCH_MODELS) $(E2_SOURCES)/tb/ixu_tb.sv \
	    > $(LP_BENCH_BUILD)/locked/files.f
	@$(call e2_bench_runs,$(LP_BENCH_BUILD)/locked,ixu_tb,$(LP_BENCH_RUNS))

# The same testbench on 2.2's final netlist with the kit's cell models, at
# zero delay. LP_NETLIST names another netlist.
lp-locked-netlist: lp-sources
	@test -f $(LP_NETLIST) || { echo "lp-locked-netlist: no netlist $(LP_NETLIST)"; exit 1; }
	@mkdir -p $(LP_BENCH_BUILD)/netlist
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); from gate_files import write_file_list; \
	    write_file_list(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])' \
	    $(LP_NETLIST) $(LP_BENCH_BUILD)/netlist $(FLOW_HOME) $(L2_SOURCES)/rtl/ixu_pkg.sv $(E2_SOURCES)/tb/ixu_tb.sv
	@mv $(LP_BENCH_BUILD)/netlist/gate.f $(LP_BENCH_BUILD)/netlist/files.f
	@echo "lp-locked-netlist: $(LP_NETLIST)"
	@$(call e2_bench_runs,$(LP_BENCH_BUILD)/netlist,ixu_tb,$(LP_BENCH_RUNS))

# ------------------------------------------------------------------------------
# White-box testbench
# ------------------------------------------------------------------------------

lp-check-probe: lp-sources
	$(L2_MAKE) check-probe
