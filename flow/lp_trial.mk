# ==============================================================================
# lp_trial.mk
# Metal-only trial of spare flops on release 2.2
# ==============================================================================

# Included by the Makefile after the release 2.2 targets. The trial reads a
# copy of release 2.2's routed block, taken at the start of every run,
# because the layout in $(L2_BUILD) is replaced by each new run.
LP_TRIAL_BUILD   := build/$(DESIGN)_1200_lp_trial
LP_TRIAL_START   := $(LP_TRIAL_BUILD)/start
LP_TRIAL_THREADS ?= 4

# A core_clk gate by number (LP_TRIAL_GATE=5), or empty for the one whose
# new wires are the shortest
LP_TRIAL_GATE    ?=

LP_TRIAL_FILES   := final.odb final.def final.spef scan_chains.txt

.PHONY: lp-spare-trial

# The layout counts only if its finish stage has ended after every file
# was written, and no file changes while it is copied.
lp-spare-trial:
	@test -f $(L2_BUILD)/finish.stamp || { echo "lp-spare-trial: $(L2_BUILD) has no finished layout"; exit 1; }
	@for file in $(LP_TRIAL_FILES); do \
	    if [ ! -f $(L2_BUILD)/$$file ] || [ $(L2_BUILD)/$$file -nt $(L2_BUILD)/finish.stamp ]; then \
	        echo "lp-spare-trial: $(L2_BUILD)/$$file is missing or newer than its finish stage"; exit 1; fi; \
	done
	@rm -rf $(LP_TRIAL_BUILD) && mkdir -p $(LP_TRIAL_START)/lib $(LP_TRIAL_BUILD)/logs
	@before=$$(cd $(L2_BUILD) && stat -c '%n %s %Y' finish.stamp $(LP_TRIAL_FILES) lib/*.lib); \
	cp -p $(addprefix $(L2_BUILD)/,$(LP_TRIAL_FILES)) $(LP_TRIAL_START)/ && cp -p $(L2_BUILD)/lib/*.lib $(LP_TRIAL_START)/lib/ \
	    || exit 1; \
	after=$$(cd $(L2_BUILD) && stat -c '%n %s %Y' finish.stamp $(LP_TRIAL_FILES) lib/*.lib); \
	if [ "$$before" != "$$after" ]; then echo "lp-spare-trial: $(L2_BUILD) changed while it was copied"; exit 1; fi; \
	echo "$$before" > $(LP_TRIAL_START)/source.txt
	@echo "lp-spare-trial: running, log in $(LP_TRIAL_BUILD)/logs/lp_trial.log"
	@/usr/bin/time -f "lp_trial: %e s, peak %M kB" -o $(LP_TRIAL_BUILD)/logs/lp_trial.time env \
	    BUILD_DIR=$(LP_TRIAL_START) ECO_DIR=$(LP_TRIAL_BUILD) IXU_GRADE=1200_lp THREADS=$(LP_TRIAL_THREADS) \
	    TRIAL_GATE=$(LP_TRIAL_GATE) $(PNR_ECO) flow/ixu/lp_trial.tcl > $(LP_TRIAL_BUILD)/logs/lp_trial.log 2>&1 \
	    || { tail -n 20 $(LP_TRIAL_BUILD)/logs/lp_trial.log; exit 1; }
	@cat $(LP_TRIAL_BUILD)/logs/lp_trial.time
	@cp $(LP_TRIAL_START)/scan_chains.txt $(LP_TRIAL_BUILD)/scan_chains.txt
	@cat $(LP_TRIAL_BUILD)/reports/choice.rpt
	@echo
	@sed -n '1,6p' $(LP_TRIAL_BUILD)/reports/edit.rpt
	@echo
	@cat $(LP_TRIAL_BUILD)/reports/trial.rpt
	@echo
	@head -n 3 $(LP_TRIAL_BUILD)/reports/final_timing.rpt

# The same trial with a connection and a cell swap planted outside the edit
# must fail, on the net and the cell that they changed.
LP_TRIAL_BAD := $(LP_TRIAL_BUILD)/bad

.PHONY: lp-spare-trial-bad

lp-spare-trial-bad: lp-spare-trial
	@rm -rf $(LP_TRIAL_BAD) && mkdir -p $(LP_TRIAL_BAD)
	@status=0; env BUILD_DIR=$(LP_TRIAL_START) ECO_DIR=$(LP_TRIAL_BAD) IXU_GRADE=1200_lp THREADS=$(LP_TRIAL_THREADS) \
	    TRIAL_GATE=$(LP_TRIAL_GATE) TRIAL_PLANT=1 $(PNR_ECO) flow/ixu/lp_trial.tcl > $(LP_TRIAL_BAD)/lp_trial.log 2>&1 \
	    || status=$$?; \
	if [ $$status -eq 0 ]; then echo "lp-spare-trial-bad: the planted edit passed"; exit 1; fi; \
	grep -q "moved, not in the edit" $(LP_TRIAL_BAD)/reports/edit.rpt && grep -q "cell changed" $(LP_TRIAL_BAD)/reports/edit.rpt \
	    || { echo "lp-spare-trial-bad: exit $$status without a moved net and cell (log $(LP_TRIAL_BAD)/lp_trial.log)"; exit 1; }
	@grep "planted:" $(LP_TRIAL_BAD)/lp_trial.log
	@sed -n '1,6p' $(LP_TRIAL_BAD)/reports/edit.rpt
	@grep "moved, not in the edit\|cell changed" $(LP_TRIAL_BAD)/reports/edit.rpt
	@echo "lp-spare-trial-bad: the trial with a planted connection and cell failed"
