SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit
EQUIVALENCE = tools/equivalence.sh

# every tool that the flow and the checks call must be on the path
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
