#!/usr/bin/env python3
"""Write a surviving mutant of the top as a renamed copy of its module, the
smallest block that holds the mutated logic and its consumers, a miter of
that block against the original and a SymbiYosys job that proves it."""

import argparse
import re
from pathlib import Path

TOP = "rtl/top/dingo_cpr.sv"
PACKAGE = "rtl/dingo_pkg.sv"
CELL_MODEL = "tb/models/ICGx1_ASAP7_75t_L.v"

# every clock gate runs in functional mode
SCAN_OFF = (
    "scan",
    "dingo-cpr specification, Scan and clock gating: scan_en is held at 0 in func",
    "assume (!scan_en);",
)

# a core reset is never a single edge
RESET_LENGTH = (
    "reset",
    "dingo-cpr specification, Resets: the minimum lengths leave at least two reset edges in every register",
    "assume (!(reset_history[0] && !reset_history[1] && !RESET));",
)

# the buffer's word counter, which the descriptors and the sequencer read
WORD_COUNTER = (
    "counter",
    "dingo-cpr specification, Burst buffer: a free-running 9-bit word counter, cleared by core reset",
    None,
)

SURVIVORS = {
    15: dict(
        rtl="rtl/top/phase_accumulator.sv",
        module="phase_accumulator",
        pattern="seed_ready || reset",
        mutant="1'b1 || reset",
        bad_pattern="burst_first || reset",
        bad_mutant="1'b1 || reset",
        block=["u_estimate_registers", "u_phase_accumulator"],
        assumptions=[SCAN_OFF, RESET_LENGTH],
        text="seed_ready held at 1 in the enable of the multiples' clock gate",
        bad_text="burst_first held at 1 in the enable of the seed clock gate",
    ),
    16: dict(
        rtl="rtl/top/cordic_vector.sv",
        module="cordic_vector",
        pattern="if (reset || abort) begin\n      busy <= 1'b0;",
        mutant="if (reset || abort) begin\n      busy <= 1'b1;",
        bad_pattern="assign last = iteration == 5'(ITERATIONS - 1);",
        bad_mutant="assign last = iteration == 5'(ITERATIONS - 2);",
        block="freq_estimator",
        cuts=["u_capture", "u_first", "u_second"],
        assumptions=[],
        induction=3,
        observe=[
            ("state", "state", 3), ("count", "count", 7), ("stage_valid", "stage_valid", 5),
            ("stage_first", "stage_first", 5), ("stage_head", "stage_head", 5), ("stage_last", "stage_last", 5),
            ("sum_ready", "sum_ready", 1), ("sum_first", "sum_first", 1), ("freq_work", "freq_work", 20),
            ("phase", "u_phase.phase", 72), ("fetch_i", "fetch_i", 32), ("fetch_q", "fetch_q", 32),
            ("fetch_pattern", "fetch_pattern", 8), ("fetch_lane", "fetch_lane", 2), ("done", "done", 1),
            ("busy", "u_cordic.busy", 1), ("iteration", "u_cordic.iteration", 5), ("valid", "u_cordic.valid", 1),
            ("x", "u_cordic.x", 32), ("y", "u_cordic.y", 32), ("angle", "u_cordic.angle", 20),
        ],
        lemmas=[
            ("equal_control", "o.state == m.state && o.count == m.count && o.stage_valid == m.stage_valid"
             " && o.stage_first == m.stage_first && o.stage_head == m.stage_head && o.stage_last == m.stage_last"
             " && o.sum_ready == m.sum_ready && o.sum_first == m.sum_first && o.freq_work == m.freq_work"
             " && o.phase == m.phase && o.fetch_i == m.fetch_i && o.fetch_q == m.fetch_q"
             " && o.fetch_pattern == m.fetch_pattern && o.fetch_lane == m.fetch_lane && o.done == m.done"),
            # from a reset or abort until the next load the mutant's rotator runs on its own: it counts
            # ahead of the estimator, which loads nothing and waits in neither wait state while it runs
            ("stray_run", "(o.busy == m.busy && o.iteration == m.iteration && o.valid == m.valid && o.x == m.x"
             " && o.y == m.y && o.angle == m.angle) || (!o.busy && !o.valid && o.iteration == 5'd0"
             " && (m.busy ? (m.iteration <= 5'd17 && o.stage_last == 5'd0 && !o.sum_ready"
             " && ((o.state == 3'd0 && o.count == 7'd0) || ((o.state == 3'd1 || o.state == 3'd3)"
             " && o.count < {2'd0, m.iteration})))"
             " : (m.iteration == 5'd18 && (!m.valid || (o.state != 3'd2 && o.state != 3'd4)))))"),
        ],
        text="busy set, not cleared, by reset or abort",
        bad_text="the last iteration one early",
    ),
    17: dict(
        rtl="rtl/top/burst_descriptors.sv",
        module="burst_descriptors",
        pattern="slot_start[free_slot] <= word_time;",
        mutant="slot_start[0] <= word_time;\n        if (free_slot)\n          slot_start[1] <= word_time;",
        bad_pattern="slot_start[free_slot] <= word_time;",
        bad_mutant="slot_start[free_slot] <= word_time + 9'd1;",
        block=["u_input_stage", "u_burst_descriptors", "u_output_sequencer"],
        assumptions=[WORD_COUNTER],
        induction=3,
        observe=[
            ("input_state", "u_input_stage.state", 2), ("age", "u_input_stage.burst_age", 9),
            ("sampled_valid", "u_input_stage.sampled_valid", 1), ("sampled_start", "u_input_stage.sampled_start", 1),
            ("sampled_end", "u_input_stage.sampled_end", 1), ("slot_valid", "u_burst_descriptors.slot_valid", 2),
            ("slot_start", "u_burst_descriptors.slot_start", 18), ("slot_closed", "u_burst_descriptors.slot_closed", 2),
            ("slot_end", "u_burst_descriptors.slot_end", 18), ("slot_cut", "u_burst_descriptors.slot_cut", 2),
            ("open_slot", "u_burst_descriptors.open_slot", 1), ("sending", "u_output_sequencer.sending", 1),
            ("sending_slot", "u_output_sequencer.sending_slot", 1), ("next_index", "u_output_sequencer.next_index", 5),
        ],
        helpers=[
            ("due", 9, "word_time ^ 9'h100"),
            ("start_0", 9, "o.slot_start[8:0]"),
            ("start_1", 9, "o.slot_start[17:9]"),
            ("pending_0", 1, "o.slot_valid[0] && !(o.sending && !o.sending_slot)"),
            ("pending_1", 1, "o.slot_valid[1] && !(o.sending && o.sending_slot)"),
            ("open_start", 9, "o.open_slot ? start_1 : start_0"),
            ("open_valid", 1, "o.open_slot ? o.slot_valid[1] : o.slot_valid[0]"),
            ("open_closed", 1, "o.open_slot ? o.slot_closed[1] : o.slot_closed[0]"),
            ("open_pending", 1, "o.open_slot ? pending_1 : pending_0"),
            ("open_length", 9, "(o.open_slot ? o.slot_end[17:9] : o.slot_end[8:0]) - open_start"),
            ("sending_end", 9, "o.sending_slot ? o.slot_end[17:9] : o.slot_end[8:0]"),
            ("sending_closed", 1, "o.sending_slot ? o.slot_closed[1] : o.slot_closed[0]"),
            ("sending_valid", 1, "o.sending_slot ? o.slot_valid[1] : o.slot_valid[0]"),
            ("other_start", 9, "o.sending_slot ? start_0 : start_1"),
            ("other_pending", 1, "o.sending_slot ? pending_0 : pending_1"),
            ("end_ahead", 9, "sending_end - due"),
            ("start_ahead", 9, "other_start - due"),
        ],
        lemmas=[
            ("equal_control", "o.input_state == m.input_state && o.age == m.age && o.sampled_valid == m.sampled_valid"
             " && o.sampled_start == m.sampled_start && o.sampled_end == m.sampled_end && o.slot_valid == m.slot_valid"
             " && o.slot_start[17:9] == m.slot_start[17:9] && o.slot_closed == m.slot_closed && o.slot_end == m.slot_end"
             " && o.slot_cut == m.slot_cut && o.open_slot == m.open_slot && o.sending == m.sending"
             " && o.sending_slot == m.sending_slot && o.next_index == m.next_index"),
            # slot 0 may hold another start only while it is being sent or is free
            ("slot_0_start", "o.slot_start[8:0] == m.slot_start[8:0] || !pending_0"),
            # the age counts from the start of the last burst that opened
            ("age_range", "o.age <= 9'd256"),
            ("age_start", "o.age[8] || open_start + o.age == word_time"),
            # a slot waits for its head only as the last one opened, and is sent when the head is due
            ("pending_open", "(!pending_0 || (!o.open_slot && (!o.age[8] || (start_0 == due && !o.sending))))"
             " && (!pending_1 || (o.open_slot && (!o.age[8] || (start_1 == due && !o.sending))))"),
            ("pending_end", "!open_pending || !open_closed || open_length < o.age"),
            ("open_burst", "(o.input_state != 2'd1 || (open_valid && !open_closed))"
             " && (!o.slot_valid[0] || o.slot_closed[0] || (o.input_state == 2'd1 && !o.open_slot))"
             " && (!o.slot_valid[1] || o.slot_closed[1] || (o.input_state == 2'd1 && o.open_slot))"),
            # the burst being sent ends before the next one is due
            ("sending_slot", "!o.sending || (sending_valid && (o.sending_slot != o.open_slot || o.age == 9'd256)"
             " && (!sending_closed || !end_ahead[8]))"),
            ("sending_first", "!(o.sending && other_pending) || (sending_closed && end_ahead < start_ahead)"),
        ],
        text="slot 0 written with the start time of every burst that opens",
        bad_text="start time written one word late",
    ),
    24: dict(
        rtl="rtl/top/framing_line.sv",
        module="framing_line",
        pattern="stage_first <= '0;",
        mutant="stage_first <= STAGES'(1) << 6;",
        bad_pattern="stage_valid <= '0;",
        bad_mutant="stage_valid <= STAGES'(1) << 6;",
        block=["u_framing_line", "u_unwrap", "u_output_stage"],
        assumptions=[],
        text="bit 6 of the reset value of stage_first set",
        bad_text="bit 6 of the reset value of stage_valid set",
    ),
}

DECLARATION = re.compile(r"^\s*(?:(input|output)\s+)?logic\s*((?:\[[^\]]+\])*)\s*(\w+)\s*[,;]?\s*$")
INSTANCE = re.compile(r"^  (\w+) (u_\w+) \(\n(.*?)\n  \);\n", re.S | re.M)
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\),?\s*$")


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{where}: expected {old!r} once, found {count}")
    return text.replace(old, new)


def rename_module(text, name, where):
    pattern = rf"\bmodule\s+{name}\b"
    if len(re.findall(pattern, text)) != 1:
        raise SystemExit(f"{where}: no single module {name}")
    return re.sub(pattern, f"module {name}_mutant", text)


def constants(text):
    return {name: value for name, value in re.findall(r"^  localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text, re.M)}


def width(dimensions, values):
    total = 1
    for left, right in re.findall(r"\[([^:\]]+):([^\]]+)\]", dimensions):
        total *= abs(eval(left, {}, values) - eval(right, {}, values)) + 1
    return total


def resolve(raw):
    values = {}
    for name, expression in raw.items():
        values[name] = eval(expression, {}, values)
    return values


def port_directions(source):
    directions = {}
    header = source.split(");", 1)[0]
    for line in header.splitlines():
        match = DECLARATION.match(line)
        if match and match.group(1):
            directions[match.group(3)] = match.group(1)
    return directions


def module_source(name):
    for path in sorted((SOURCE / "rtl").rglob("*.sv")):
        text = path.read_text()
        if re.search(rf"^module\s+{name}\b", text, re.M):
            return text
    raise SystemExit(f"no module {name} under rtl/")


def observed(expression):
    return re.sub(r"\b([om])\.(\w+)",
                  lambda m: ("original" if m.group(1) == "o" else "mutant") + "_observe_" + m.group(2), expression)


def observed_ports(observe):
    entries = [f"  output logic [{bits - 1}:0] observe_{key}" for key, _, bits in observe]
    assigns = [f"  assign observe_{key} = {path};" for key, path, _ in observe]
    return entries, assigns


def block_from_top(instances, mutated, top_text, values, observe):
    declarations = {}
    for line in top_text.splitlines():
        match = DECLARATION.match(line)
        if match:
            declarations[match.group(3)] = (match.group(1), match.group(2))

    found = {match.group(2): match for match in INSTANCE.finditer(top_text)}
    kept = []
    driven = set()
    read = set()
    for name in instances:
        if name not in found:
            raise SystemExit(f"{TOP}: no instance {name}")
        match = found[name]
        directions = port_directions(module_source(match.group(1)))
        for line in match.group(3).splitlines():
            connection = CONNECTION.match(line)
            if not connection:
                raise SystemExit(f"{TOP}: cannot read connection '{line.strip()}' of {name}")
            port, expression = connection.groups()
            signals = [s for s in re.findall(r"\b[A-Za-z_]\w*\b", expression) if s in declarations]
            if directions.get(port) == "output":
                driven.update(signals)
            else:
                read.update(signals)
        kept.append(match)

    # a signal driven here leaves the block when the rest of the top reads it
    rest = top_text
    for match in kept:
        rest = rest.replace(match.group(0), "")
    outputs = []
    for signal in sorted(driven):
        direction, _ = declarations[signal]
        uses = len(re.findall(rf"\b{signal}\b", rest))
        if direction == "output" or uses > 1:
            outputs.append(signal)
    inputs = sorted(read - driven)
    internal = sorted(driven - set(outputs))

    ports = {s: width(declarations[s][1], values) for s in inputs + outputs}

    def text(name, rename):
        lines = [f"module {name}", "  import dingo_pkg::*;", "("]
        entries = [f"  input  logic {declarations[s][1]} {s}" for s in inputs]
        entries += [f"  output logic {declarations[s][1]} {s}" for s in outputs]
        entries += observed_ports(observe)[0]
        lines.append(",\n".join(entries))
        lines.append(");")
        lines.append("")
        for line in top_text.splitlines():
            if re.match(r"^  localparam\s+int\b", line):
                lines.append(line)
        for signal in internal:
            lines.append(f"  logic {declarations[signal][1]} {signal};")
        lines.append("")
        for match in kept:
            block = match.group(0)
            if rename and match.group(1) == mutated:
                block = replace_once(block, f"  {mutated} {match.group(2)} (", f"  {mutated}_mutant {match.group(2)} (",
                                     f"{TOP} {match.group(2)}")
            lines.append(block)
        lines += observed_ports(observe)[1]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    return text, inputs, outputs, ports


def block_from_module(name, mutated, values, cuts, observe):
    source = module_source(name)
    header, body = source.split(");", 1)
    directions = {}
    ports = {}
    for line in header.splitlines():
        match = DECLARATION.match(line)
        if match and match.group(1):
            directions[match.group(3)] = match.group(1)
            ports[match.group(3)] = width(match.group(2), values)

    # a cut instance leaves the block: its outputs come in as inputs, shared by
    # both copies, and what it reads goes out, so that the miter compares it
    declarations = {}
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if match and not match.group(1):
            declarations[match.group(3)] = (line, match.group(2))
    found = {match.group(2): match for match in INSTANCE.finditer(source)}
    extra = []
    assigns = []
    for cut in cuts:
        if cut not in found:
            raise SystemExit(f"{name}: no instance {cut}")
        match = found[cut]
        child = module_source(match.group(1))
        child_ports = {}
        for line in child.split(");", 1)[0].splitlines():
            declaration = DECLARATION.match(line)
            if declaration and declaration.group(1):
                child_ports[declaration.group(3)] = (declaration.group(1), declaration.group(2))
        for line in match.group(3).splitlines():
            connection = CONNECTION.match(line)
            if not connection:
                raise SystemExit(f"{name}: cannot read connection '{line.strip()}' of {cut}")
            port, expression = connection.groups()
            direction, dimensions = child_ports[port]
            if port == "clk":
                continue
            if direction == "output":
                if expression not in declarations:
                    raise SystemExit(f"{name}: {cut}.{port} drives '{expression}', not a plain signal")
                body = replace_once(body, declarations[expression][0] + "\n", "", name)
                extra.append(f"  input  logic {declarations[expression][1]} {expression}")
                directions[expression] = "input"
                ports[expression] = width(declarations[expression][1], values)
            else:
                signal = f"{cut[2:]}_{port}"
                extra.append(f"  output logic {dimensions} {signal}")
                assigns.append(f"  assign {signal} = {expression};")
                directions[signal] = "output"
                ports[signal] = width(dimensions, values)
        body = replace_once(body, match.group(0), "", name)
    extra += observed_ports(observe)[0]
    assigns += observed_ports(observe)[1]
    if extra:
        header = header.rstrip() + ",\n" + ",\n".join(extra) + "\n"
        body = body.replace("\nendmodule", "\n" + "\n".join(assigns) + "\n\nendmodule", 1)
    source = header + ");" + body
    inputs = [s for s, d in directions.items() if d == "input"]
    outputs = [s for s, d in directions.items() if d == "output"]

    def text(module, rename):
        copy = re.sub(rf"\bmodule\s+{name}\b", f"module {module}", source)
        if rename:
            instance = re.search(rf"^  {mutated} (u_\w+) \(", copy, re.M)
            if not instance:
                raise SystemExit(f"{name}: no instance of {mutated}")
            copy = replace_once(copy, instance.group(0), f"  {mutated}_mutant {instance.group(1)} (", name)
        return copy

    return text, inputs, outputs, ports


parser = argparse.ArgumentParser()
parser.add_argument("--survivor", type=int, required=True, choices=sorted(SURVIVORS))
parser.add_argument("--bad", action="store_true", help="write a nearby mutant that does change the outputs")
parser.add_argument("--free", action="append", default=[], choices=["scan", "reset", "counter"],
                    help="leave out this interface rule")
parser.add_argument("--no-lemmas", action="store_true", help="compare the outputs alone")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
parser.add_argument("--depth", type=int, default=0, help="cycles of a bounded check, 0 for a full proof")
parser.add_argument("--output", required=True)
parser.add_argument("--source", default=".", help="folder that holds rtl/, such as a patched copy")
arguments = parser.parse_args()
SOURCE = Path(arguments.source)

survivor = dict(SURVIVORS[arguments.survivor])
if arguments.no_lemmas:
    survivor.pop("lemmas", None)
    survivor.pop("induction", None)
    survivor.pop("helpers", None)
output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
values = resolve({**constants((SOURCE / PACKAGE).read_text()), **constants((SOURCE / TOP).read_text())})

# mutated module
source = (SOURCE / survivor["rtl"]).read_text()
if arguments.bad:
    mutated = replace_once(source, survivor["bad_pattern"], survivor["bad_mutant"], survivor["rtl"])
    change = survivor["bad_text"]
else:
    mutated = replace_once(source, survivor["pattern"], survivor["mutant"], survivor["rtl"])
    change = survivor["text"]
mutated = rename_module(mutated, survivor["module"], survivor["rtl"])
mutant_file = output / f"{survivor['module']}_mutant.sv"
mutant_file.write_text(f"// generated by flow/checks/survivor_proofs.py from {survivor['rtl']}: {change}\n" + mutated)

# block around it, original and mutant
if isinstance(survivor["block"], list):
    block_text, inputs, outputs, ports = block_from_top(survivor["block"], survivor["module"], (SOURCE / TOP).read_text(), values,
                                                        survivor.get("observe", []))
    origin = TOP
else:
    block_text, inputs, outputs, ports = block_from_module(survivor["block"], survivor["module"], values,
                                                           survivor.get("cuts", []), survivor.get("observe", []))
    origin = f"module {survivor['block']}"
original_name = f"survivor{arguments.survivor}_original"
mutant_name = f"survivor{arguments.survivor}_mutant"
block_file = output / "block.sv"
block_file.write_text(f"// generated by flow/checks/survivor_proofs.py from {origin}\n"
                      + block_text(original_name, False) + "\n" + block_text(mutant_name, True))

if "clk" not in inputs:
    raise SystemExit("the block has no clk input")
free = [s for s in inputs if s != "clk"]
reset_name = "core_reset" if "core_reset" in free else "reset"
if reset_name not in free:
    raise SystemExit("the block has no reset input")

assumptions = [a for a in survivor["assumptions"] if a[0] not in arguments.free]
counted = WORD_COUNTER in assumptions
if counted and "word_time" not in free:
    raise SystemExit("the block does not read the word counter")
free_ports = [s for s in free if not (counted and s == "word_time")]

# miter
lines = ["// generated by flow/checks/survivor_proofs.py", "module survivor_miter ("]
lines.append(",\n".join(["  input wire clk"] + [f"  input wire [{ports[s] - 1}:0] {s}" for s in free_ports]))
lines.append(");")
lines.append("")
if counted:
    lines.append("  // word counter of the burst buffer")
    lines.append("  reg [8:0] word_time = 9'd0;")
    lines.append(f"  always @(posedge clk) word_time <= {reset_name} ? 9'd0 : word_time + 9'd1;")
    lines.append("")
for s in outputs:
    lines.append(f"  wire [{ports[s] - 1}:0] original_{s};")
    lines.append(f"  wire [{ports[s] - 1}:0] mutant_{s};")
observe = survivor.get("observe", [])
for key, _, bits in observe:
    lines.append(f"  wire [{bits - 1}:0] original_observe_{key};")
    lines.append(f"  wire [{bits - 1}:0] mutant_observe_{key};")
lines.append("")
for name, prefix in ((original_name, "original"), (mutant_name, "mutant")):
    connections = [f"    .{s}({s})" for s in inputs] + [f"    .{s}({prefix}_{s})" for s in outputs]
    connections += [f"    .observe_{key}({prefix}_observe_{key})" for key, _, _ in observe]
    lines.append(f"  {name} u_{prefix} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
for name, bits, expression in survivor.get("helpers", []):
    lines.append(f"  wire [{bits - 1}:0] {name} = {observed(expression)};")
if survivor.get("helpers"):
    lines.append("")
lines.append("  // reset at the last two edges")
lines.append("  reg [1:0] reset_history = 2'b00;")
lines.append(f"  always @(posedge clk) reset_history <= {{reset_history[0], {reset_name}}};")
lines.append("")
lines.append("  always @* begin")
for _, citation, rule in assumptions:
    if rule:
        lines.append(f"    // {citation}")
        lines.append(f"    {rule.replace('RESET', reset_name)}")
for s in outputs:
    lines.append(f"    equal_{s}: assert (original_{s} == mutant_{s});")
if survivor.get("lemmas"):
    lines.append("")
    lines.append("    // invariants that make the proof inductive")
for label, expression in survivor.get("lemmas", []):
    lines.append(f"    {label}: assert ({observed(expression)});")
lines.append("  end")
lines.append("")
lines.append("endmodule")
miter_file = output / "survivor_miter.v"
miter_file.write_text("\n".join(lines) + "\n")

# model and proof job
rtl_files = [str(SOURCE / f) for f in (PACKAGE, "rtl/common/clock_gate.sv", "rtl/common/sine_rom.sv")]
rtl_files += sorted(str(p) for p in (SOURCE / "rtl/top").glob("*.sv") if p.name != "dingo_cpr.sv")
root = Path.cwd()
read_files = " ".join(str(root / f) for f in rtl_files)
(output / "survivor_read.ys").write_text(f"""read_verilog -lib {root / CELL_MODEL}
read_slang --top {original_name} --top {mutant_name} --ignore-assertions --compat vcs {read_files} {mutant_file.resolve()} {block_file.resolve()}
read_verilog -formal {miter_file.resolve()}
""")
if arguments.depth:
    mode, depth, engine = "bmc", f"depth {arguments.depth}\n", "abc bmc3"
    method = f"bounded, {arguments.depth} cycles"
elif survivor.get("induction"):
    mode, depth, engine = "prove", f"depth {survivor['induction']}\n", "smtbmc z3"
    method = f"unbounded, induction over {survivor['induction']} cycles"
else:
    mode, depth, engine = "prove", "", "abc &get -n; &scorr; &put; orpos; pdr"
    method = "unbounded, property directed reachability"
(output / "survivor.sby").write_text(f"""[options]
mode {mode}
{depth}timeout {arguments.timeout}
aigsmt z3

[engines]
{engine}

[script]
read_rtlil {(output / "survivor.il").resolve()}
""")
print(f"survivor {arguments.survivor}: {change}")
print(f"block {origin} {' '.join(survivor['block']) if isinstance(survivor['block'], list) else ''}".rstrip())
print(f"free inputs: {' '.join(free_ports)}")
print(f"compared outputs: {' '.join(outputs)}")
if survivor.get("cuts"):
    print(f"cut: {' '.join(survivor['cuts'])}, their inputs compared")
if survivor.get("lemmas"):
    print(f"lemmas: {' '.join(label for label, _ in survivor['lemmas'])}")
print(f"proof: {method}")
for _, citation, _ in assumptions:
    print(f"assumed: {citation}")
