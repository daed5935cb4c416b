"""Read a survivor miter into Yosys and write it as RTLIL for the proof.
Runs inside Yosys (yosys -y), with SURVIVOR_SCRIPT naming the read commands
and SURVIVOR_MODEL the RTLIL to write."""

import os
from pyosys import libyosys as ys

GATE = "\\ICGx1_ASAP7_75t_L"

design = ys.Design()
for line in open(os.environ["SURVIVOR_SCRIPT"]).read().splitlines():
    if line.strip():
        ys.run_pass(line, design)
ys.run_pass("hierarchy -top survivor_miter", design)
ys.run_pass("proc -norom", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)

# the frontend turns case tables into ROMs, which an induction step would leave free
ys.run_pass("memory_collect", design)
ys.run_pass("memory_map", design)
ys.run_pass("opt_clean", design)

# every gated register takes the gate's enable, sampled at the edge, so the
# latch of the cell reduces to a clock enable in a model of whole cycles
module = design.top_module()
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == GATE:
        clock = cell.getPort(ys.IdString("\\CLK"))
        gated = ys.log_signal(cell.getPort(ys.IdString("\\GCLK")))
        if ys.log_signal(clock) != "\\clk":
            raise SystemExit(f"gate {cell.name.str()} is clocked by {ys.log_signal(clock)}, not clk")
        enable = module.Or(ys.IdString(f"{cell.name.str()}_enable"),
                           cell.getPort(ys.IdString("\\ENA")), cell.getPort(ys.IdString("\\SE")))
        gates[gated] = (clock, enable)
        module.remove(cell)

converted = 0
for cell in list(module.cells_.values()):
    if not cell.hasPort(ys.IdString("\\CLK")):
        continue
    clock = ys.log_signal(cell.getPort(ys.IdString("\\CLK")))
    if clock not in gates:
        continue
    if cell.type.str() != "$dff":
        raise SystemExit(f"{cell.name.str()} is a {cell.type.str()} on a gated clock")
    cell.type = ys.IdString("$dffe")
    cell.setPort(ys.IdString("\\CLK"), gates[clock][0])
    cell.setPort(ys.IdString("\\EN"), gates[clock][1])
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    converted += 1

ys.run_pass("opt_clean", design)
for cell in module.cells_.values():
    for signal in cell.connections_.values():
        if ys.log_signal(signal) in gates:
            raise SystemExit(f"{cell.name.str()} still reads gated clock {ys.log_signal(signal)}")
    if cell.hasPort(ys.IdString("\\CLK")):
        clock = ys.log_signal(cell.getPort(ys.IdString("\\CLK")))
        if clock != "\\clk":
            raise SystemExit(f"{cell.name.str()} is clocked by {clock}")
print(f"{len(gates)} clock gates, {converted} registers behind them")

ys.run_pass("setundef -init -zero", design)
ys.run_pass("select -assert-none t:$anyinit t:$dlatch t:$adff t:$aldff t:$dffsr t:$mem_v2 t:$memrd_v2", design)
ys.run_pass(f"write_rtlil {os.environ['SURVIVOR_MODEL']}", design)
