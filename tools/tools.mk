SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
