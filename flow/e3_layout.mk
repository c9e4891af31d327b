# ==============================================================================
# e3_layout.mk
# DRC windows and picture of the release 2.3 edit
# ==============================================================================

# Included by the Makefile after the release 2.3 targets. Every target
# builds the 2.3 layout first through E3_WINDOWS_LAYOUT, which can be set to
# e3-built to read the files as they stand.
E3_WINDOWS_LAYOUT ?= e3
E3_WINDOWS_DIR    := build/drc_windows_e3

# Sign-off runs whose DRC draw is read, as output folders of
# signoff run signoff/ixu_1200_lp_eco1.toml --only drc --out FOLDER
E3_DRC_RUNS ?= build/signoff/ixu_1200-lp-eco1

# ------------------------------------------------------------------------------
# Windows of the edit
# ------------------------------------------------------------------------------

E3_WINDOWS := $(STREAM) scripts/eco_windows.py --start $(L2_BUILD)/final.def --final $(E3_BUILD)/final.def \
              --lef-dir $(PLATFORM)/lef --cells $(E3_BUILD)/reports/spares_used.rpt \
              --edited $(E3_BUILD)/reports/edited_nets.rpt --reasons $(E3_WINDOWS_DIR)/reasons.txt

.PHONY: e3-windows e3-drc-drawn e3-drc-windows e3-drc-windows-bad e3-picture

e3-windows: $(E3_WINDOWS_LAYOUT)
	@mkdir -p $(E3_WINDOWS_DIR)
	@$(E3_WINDOWS) > $(E3_WINDOWS_DIR)/windows.txt || { cat $(E3_WINDOWS_DIR)/windows.txt; exit 1; }
	@cat $(E3_WINDOWS_DIR)/windows.txt

# A run counts only if it read the same 2.3 DEF and GDS.
e3-drc-drawn: $(E3_WINDOWS_LAYOUT)
	@mkdir -p $(E3_WINDOWS_DIR)
	@rm -f $(E3_WINDOWS_DIR)/missed.txt
	@$(E3_WINDOWS) --missed $(E3_WINDOWS_DIR)/missed.txt \
	    --final-gds $(E3_BUILD)/final.gds --drawn $(foreach run,$(E3_DRC_RUNS),$(notdir $(run))=$(run)) \
	    > $(E3_WINDOWS_DIR)/drawn.txt \
	    || { cat $(E3_WINDOWS_DIR)/drawn.txt; rm -f $(E3_WINDOWS_DIR)/missed.txt; exit 1; }
	@cat $(E3_WINDOWS_DIR)/drawn.txt

# ------------------------------------------------------------------------------
# Stand-in DRC of the windows that the draw missed
# ------------------------------------------------------------------------------

# The flow's deck on each window that no run drew, clipped from the 2.2 and
# the 2.3 GDS, as for release 2.1 (flow/e2_layout.mk). The 2.3 clip may add
# no marker. The -bad target plants an M5 square in the first window of the
# edit, which must then fail with M5 width markers.
E3_DRC_WINDOWS := $(STREAM) scripts/drc_edit_windows.py --def $(L2_BUILD)/final.def --before $(L2_BUILD)/final.gds \
                  --after $(E3_BUILD)/final.gds --deck $(PLATFORM)/drc/asap7.lydrc --labels 2.2,2.3 --jobs 4 --threads 1 \
                  --halo 1

e3-drc-windows: e3-drc-drawn
	@if [ ! -s $(E3_WINDOWS_DIR)/missed.txt ]; then \
	    echo "e3-drc-windows: the draw reached every window of the edit, none is left to check"; exit 0; fi; \
	rm -rf $(E3_WINDOWS_DIR)/clips; \
	python3 -c "import json, sys; sys.exit(json.load(open('$(firstword $(E3_DRC_RUNS))/report.json'))['checks']['drc']['status'] != 'pass')" \
	    || { echo "e3-drc-windows: the DRC check of $(firstword $(E3_DRC_RUNS)) did not pass"; exit 1; }; \
	$(E3_DRC_WINDOWS) --allowed $(firstword $(E3_DRC_RUNS))/drc/violations.txt \
	    --out $(E3_WINDOWS_DIR)/clips $$(cat $(E3_WINDOWS_DIR)/missed.txt) > $(E3_WINDOWS_DIR)/check.txt; \
	status=$$?; cat $(E3_WINDOWS_DIR)/check.txt; exit $$status

e3-drc-windows-bad: e3-windows
	@window=$$(grep -v '^#' $(E3_WINDOWS_DIR)/reasons.txt | head -n 1 | cut -d' ' -f1); \
	rm -rf build/drc_windows_e3_bad; mkdir -p build/drc_windows_e3_bad; \
	$(E3_DRC_WINDOWS) --out build/drc_windows_e3_bad/plain $$window > build/drc_windows_e3_bad/plain.txt; \
	if $(E3_DRC_WINDOWS) --plant --out build/drc_windows_e3_bad/planted $$window > build/drc_windows_e3_bad/planted.txt; then \
	    cat build/drc_windows_e3_bad/planted.txt; echo "e3-drc-windows-bad: the planted square passed"; exit 1; fi
	@cat build/drc_windows_e3_bad/plain.txt build/drc_windows_e3_bad/planted.txt
	@! grep -q "new marker: M5.W" build/drc_windows_e3_bad/plain.txt
	@grep -q "new marker: M5.W" build/drc_windows_e3_bad/planted.txt

# ------------------------------------------------------------------------------
# Picture of the edit
# ------------------------------------------------------------------------------

# Release 2.2's cells and SRAMs with its spare cells, used ones filled red,
# and the 2.3 wires of every net that the edit rerouted.
e3-picture: e3-windows
	$(STREAM) flow/lib/layout_picture.py $(L2_BUILD)/final.def --lef-dir $(PLATFORM)/lef --style edit \
	    --final $(E3_BUILD)/final.def --used $(E3_BUILD)/reports/spares_used.rpt \
	    --nets $(E3_WINDOWS_DIR)/reasons.txt --width 1600 --output doc/images/ixu_1200_lp_eco1_edit.png
