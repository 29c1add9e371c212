SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit

export LAYOUT_HOOK = tools/laypnr_hook.tcl
TOOL_SETTINGS := tools/flow.mk $(LAYOUT_HOOK)

# simulation: four states from x, no delays (FILE_LIST, TOP, PLUSARGS)
simulate = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) $(3)
# models of the kit's cells from Liberty, without delays (OUT, LIBRARIES)
write_cell_models = gatesyn models $(addprefix --lib ,$(2)) -o $(1)
# equivalence of a netlist with the RTL (WORK, NETLIST)
equivalence = tools/equiv.sh $(1) $(2) $(BUILD_DIR)/synth.v $(FUNC_SDC) $(RTL)
