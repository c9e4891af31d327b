# ==============================================================================
# tools.mk
# Tool commands of the flow
# ==============================================================================

SYNTH     := gatesyn tools/synth.tcl
PNR_HOOKS := tools/layout_hooks.tcl
PNR       := LAYOUT_HOOKS=$(PNR_HOOKS) laypnr -no_init -no_splash -exit
ECO_HOOKS := tools/eco_hooks.tcl
PNR_ECO   := LAYOUT_HOOKS=$(ECO_HOOKS) laypnr -no_init -no_splash -exit
PICTURE   := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
STREAM    := $(or $(PYTHON_EXE),python3)
SIGNOFF   := signoff
