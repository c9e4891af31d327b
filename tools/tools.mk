# ==============================================================================
# tools.mk
# Tool commands of the flow
# ==============================================================================

SYNTH    := gatesyn tools/synth.tcl
PNR      := laypnr -no_init -no_splash -exit
PICTURE  := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SIGNOFF  := signoff
