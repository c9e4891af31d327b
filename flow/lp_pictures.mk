# ==============================================================================
# lp_pictures.mk
# Pictures of release 2.2 for the documents
# ==============================================================================

# Included by the Makefile after the release 2.2 targets.
LP_CLOCK_PICTURE := doc/images/$(DESIGN)_1200_lp_clock_tree.png

.PHONY: lp-clock-picture

# core_clk's tree of release 2.0 (left) and 2.2 (right), buffers by level
# from the port, with the nets down to the flops drawn faintly
lp-clock-picture: g2-final lp-final
	$(STREAM) flow/lib/clock_picture.py --lef-dir $(PLATFORM)/lef --clock core_clk --leaf-nets \
	    --layout "release 2.0 ($(notdir $(G2_BUILD)))" $(G2_BUILD)/final.def \
	    --layout "release 2.2 ($(notdir $(L2_BUILD)))" $(L2_BUILD)/final.def \
	    --width 1800 --output $(LP_CLOCK_PICTURE)
