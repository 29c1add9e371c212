SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit

export LAYOUT_HOOK = tools/laypnr_hook.tcl
TOOL_SETTINGS := tools/flow.mk $(LAYOUT_HOOK)
