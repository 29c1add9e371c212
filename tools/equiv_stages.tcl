# gatesyn tools/equiv_stages.tcl SDC SOURCE..
# The synthesis script runs unchanged, with its inner stages written to
# $STAGES_DIR as hints for eqcheck. The stages do not change the netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(STAGES_DIR) {*}$args
}
source tools/synth.tcl
