SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit
EQUIVALENCE = tools/equivalence.sh
