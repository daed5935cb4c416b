# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# layout, as $(call layout,SCRIPT,LOG)
layout = tools/layout.sh $(1) $(2)
export LAYOUT_HOOK = tools/layout_hooks.tcl
LAYOUT_FILES = tools/layout.sh $(LAYOUT_HOOK) tools/timing_reading.tcl

# equivalence, as $(call equivalence,FOLDER,NETLIST,LOG)
equivalence = tools/equivalence.sh $(1) $(2) > $(3) 2>&1

# simulation of an own bench, as $(call simulate,FILE_LIST,TOP,LOG)
simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps > $(3) 2>&1

# two netlists of the same libraries, registers paired by name, as $(call netlist_equivalence,FOLDER,GOLDEN,NETLIST,LOG)
netlist_equivalence = tools/netlist_equivalence.sh $(1) $(2) $(3) > $(4) 2>&1
