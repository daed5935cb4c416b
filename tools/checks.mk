# four-state simulation of a netlist from X, as $(call netlist_simulate,FILE_LIST,TOP,LOG)
netlist_simulate = poppy sim -nospecify --threads 4 --build-threads 4 -f $(1) --top $(2) --timescale 1ns/1ps > $(3) 2>&1
