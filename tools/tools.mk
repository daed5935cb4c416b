# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# layout, as $(call layout,SCRIPT,LOG)
layout = laypnr -no_init -no_splash -exit -threads $(NUM_CORES) -log $(2) $(1)
export LAYOUT_HOOK = tools/layout_hooks.tcl

# equivalence, as $(call equivalence,FOLDER,NETLIST,LOG)
equivalence = tools/equivalence.sh $(1) $(2) > $(3) 2>&1
