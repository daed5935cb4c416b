#!/usr/bin/env python3
"""Setup at the slow corner as the sign-off command reads it and as the flow reads it, endpoint by endpoint.

inputs     the command's inputs for one mode and corner, from its timing folder, as shell assignments
endpoints  the command's and the flow's worst endpoints and the named ones
compare    the readings' paths split term by term, with the steps between them
"""
import argparse
import hashlib
import math
import os
import re
import shlex
import sys

STEPS = [
    ("reproduced", "the command's inputs in OpenROAD, the same timer as the command's"),
    ("tool", "the same inputs in the layout tool"),
    ("flow_sdc", "the flow's SDC without the mode's variables"),
    ("flow_load", "the flow's own load of its database, aim off"),
    ("aim", "the layout tool's sign-off aim, as the flow sets it"),
    ("flow", "the flow's own extraction"),
]
SIDE = [("corners", "aim", "several corners loaded, as in the flow's final report"),
        ("own_spef", "flow_load", "the flow's own extraction with the aim off"),
        ("tables", "flow_load", "the aim with its fitted and crosstalk terms off, as the flow's reports read")]
TERMS = ["launch", "capture", "crpr", "uncertainty", "setup", "ports", "cells", "wires"]
TOLERANCE = 0.05
SUM_TOLERANCE = 0.05


class Fault(Exception):
    pass


def command_script(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tcl")
    if not os.path.isfile(path):
        raise Fault(f"no timing script {path}")
    text = open(path).read()
    found = {}
    for key in ("odb", "spef"):
        match = re.search(r'^set ::so::%s "([^"]*)"$' % key, text, re.M)
        if not match:
            raise Fault(f"{path}: no ::so::{key}")
        found[key] = match.group(1)
    for key in ("libs", "sdc", "vars"):
        match = re.search(r"^set ::so::%s \[list (.*)\]$" % key, text, re.M)
        if not match:
            raise Fault(f"{path}: no ::so::{key}")
        found[key] = re.findall(r'"([^"]*)"', match.group(1))
    for key in ("odb", "spef"):
        if not os.path.isfile(found[key]):
            raise Fault(f"{path}: {key} {found[key]} is missing")
    for lib in found["libs"]:
        if not os.path.isfile(lib):
            raise Fault(f"{path}: library {lib} is missing")
    return found


def command_slacks(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Fault(f"no timing facts {path}")
    slacks = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            if len(fields) < 7:
                raise Fault(f"{path}: cannot read {line.strip()}")
            slack = float(fields[4]) * 1000.0
            name = fields[5]
            slacks[name] = min(slack, slacks.get(name, math.inf))
        elif fields[0] == "end":
            ended = True
    if not slacks:
        raise Fault(f"{path}: no setup slacks")
    if not ended:
        raise Fault(f"{path}: not finished")
    return slacks


def cmd_inputs(args):
    found = command_script(args.signoff, args.mode, args.corner)
    lines = [
        f"CORR_SIGNOFF_DESIGN={shlex.quote(found['odb'])}",
        f"CORR_SIGNOFF_SPEF={shlex.quote(found['spef'])}",
        f"CORR_SIGNOFF_LIBS={shlex.quote(' '.join(found['libs']))}",
        f"CORR_SIGNOFF_SDC={shlex.quote(' '.join(found['sdc']))}",
        f"CORR_SIGNOFF_VARS={shlex.quote(' '.join(found['vars']))}",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


# a reading's report, in sections
def read_report(path):
    if not os.path.isfile(path):
        raise Fault(f"no report {path}")
    lines = open(path).read().split("\n")
    report = {"header": {}, "held": [], "clocks": {}, "liberty": [], "worst": [], "paths": {}, "path": path,
              "references": set()}
    at = 0
    while at < len(lines):
        line = lines[at]
        fields = line.split("\t")
        key = fields[0]
        if key == "worst_begin":
            at += 1
            while at < len(lines) and lines[at] != "worst_end":
                match = re.match(r"^(\S+) \(.*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", lines[at])
                if match:
                    report["worst"].append((match.group(1), float(match.group(4))))
                at += 1
            if at == len(lines):
                raise Fault(f"{path}: worst endpoints not ended")
            report["header"]["worst"] = True
        elif key == "endpoint_begin":
            name = fields[1]
            body = []
            at += 1
            while at < len(lines) and lines[at] != f"endpoint_end\t{name}":
                body.append(lines[at])
                at += 1
            if at == len(lines):
                raise Fault(f"{path}: endpoint {name} not ended")
            report["paths"][name] = parse_path(body, f"{path}: {name}") if any(l.startswith("Startpoint") for l in body) else None
        elif key == "held":
            report["held"].append(fields[1])
        elif key == "clock":
            report["clocks"][fields[1]] = fields[2]
        elif key == "reference":
            report["references"].add((fields[1], fields[2], fields[3]))
        elif key == "liberty":
            report["liberty"].append((fields[1], fields[2]))
        elif key in ("reading", "timer", "corners", "sdc", "vars", "aim", "aim_parts", "spef", "end"):
            report["header"][key] = fields[1:]
        at += 1
    for key in ("reading", "timer", "corners", "sdc", "spef", "aim", "worst", "end"):
        if key not in report["header"]:
            raise Fault(f"{path}: no '{key}' section")
    if not report["worst"]:
        raise Fault(f"{path}: no worst endpoints read")
    if not report["held"]:
        raise Fault(f"{path}: no constraints read back")
    return report


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def parse_path(body, where, scale=1.0):
    start = None
    for index, line in enumerate(body):
        if line.startswith("Startpoint: "):
            start = line[len("Startpoint: "):].split(" (")[0].strip()
    if start is None:
        raise Fault(f"{where}: no startpoint")
    rows = []
    for line in body:
        tokens = line.split()
        count = 0
        while count < len(tokens) and NUMBER.match(tokens[count]):
            count += 1
        if count == 0:
            continue
        rows.append((tokens[:count], " ".join(tokens[count:])))
    path = {"start": start, "cells": 0.0, "wires": 0.0, "ports": 0.0, "crpr": 0.0, "uncertainty": 0.0, "setup": 0.0}
    phase = "launch clock"
    last_time = None
    pins = []
    for numbers, text in rows:
        values = [float(value) * scale for value in numbers]
        if text.startswith("slack"):
            path["slack"] = values[-1]
            continue
        if text == "data arrival time":
            path["arrival"] = values[-1]
            if pins:
                path["end_slew"] = pins[-1][0]
                path["end"] = pins[-1][1]
            phase = "capture clock"
            last_time = None
            continue
        if text == "data required time":
            if "required" not in path:
                path["required"] = values[-1]
            continue
        if re.match(r"^clock \S+ \((rise|fall) edge\)$", text):
            if phase == "launch clock":
                path["launch_edge"] = values[-1]
            else:
                path["capture_edge"] = values[-1]
            last_time = values[-1]
            continue
        if phase == "launch clock":
            if text == "input external delay":
                path["launch"] = (last_time if last_time is not None else values[-1] - values[-2]) - path["launch_edge"]
                path["ports"] -= values[-2]
                path["data_from"] = values[-1]
                phase = "data"
                continue
            pin = text[2:].split(" (")[0] if text[:2] in ("^ ", "v ") else None
            if pin is not None and pin.startswith(start + "/"):
                path["launch"] = values[-1] - path["launch_edge"]
                path["data_from"] = values[-1]
                phase = "data"
                continue
            last_time = values[-1]
            continue
        if phase == "data":
            if len(values) == 5:
                path["cells"] += values[3]
            elif len(values) == 3:
                path["wires"] += values[1]
                pins.append((values[0], text[2:].split(" (")[0]))
            else:
                raise Fault(f"{where}: cannot read data row '{text}'")
            continue
        # capture side
        if text == "clock uncertainty":
            path["uncertainty"] += values[-2]
        elif text == "clock reconvergence pessimism":
            path["crpr"] += values[-2]
        elif text == "library setup time":
            path["setup"] += values[-2]
        elif text == "output external delay":
            path["ports"] += values[-2]
        elif text == "clock source latency" or text[:2] in ("^ ", "v "):
            if "capture_done" in path:
                raise Fault(f"{where}: clock row after the capture terms")
            path["capture"] = values[-1] - path["capture_edge"]
            continue
        else:
            raise Fault(f"{where}: cannot read required row '{text}'")
        path["capture_done"] = True
    for key in ("slack", "arrival", "launch_edge", "capture_edge", "launch", "capture", "end_slew", "end"):
        if key not in path:
            raise Fault(f"{where}: no {key} in the path")
    path["period"] = path["capture_edge"] - path["launch_edge"]
    path["launch"] = -path["launch"]
    path["cells"] = -path["cells"]
    path["wires"] = -path["wires"]
    path["data"] = path["data_from"] - path["arrival"]
    total = path["period"] + sum(path[term] for term in TERMS)
    if scale == 1.0 and abs(total - path["slack"]) > SUM_TOLERANCE:
        raise Fault(f"{where}: terms add up to {total:.4f}, the slack is {path['slack']:.4f}")
    return path


def worst(report, count):
    ranked = sorted(report["worst"], key=lambda item: (item[1], item[0]))
    return [name for name, _ in ranked[:count]]


def cmd_endpoints(args):
    slacks = command_slacks(args.signoff, args.mode, args.corner)
    ranked = sorted(slacks.items(), key=lambda item: (item[1], item[0]))
    ends = [name for name, _ in ranked[:args.count]]
    flow = read_report(args.flow)
    named = [line.strip() for line in open(args.named) if line.strip()]
    for name in worst(flow, args.count) + named:
        if name not in ends:
            ends.append(name)
    for name in named:
        if name not in slacks:
            raise Fault(f"named endpoint {name} has no setup slack in the command's facts")
    with open(args.out, "w") as file:
        file.write("\n".join(ends) + "\n")


def net_capacitance(path):
    """Total capacitance of each net in fF, by name."""
    if not os.path.isfile(path):
        raise Fault(f"no SPEF {path}")
    totals = {}
    names = {}
    unit = None
    in_map = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            unit = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            totals[fields[1]] = float(fields[2])
        elif in_map and line.startswith("*"):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
    if unit is None or not totals:
        raise Fault(f"{path}: no capacitance unit or no nets")
    return {names.get(key, key): value * unit for key, value in totals.items()}


def digest(path):
    return hashlib.md5(open(path, "rb").read()).hexdigest()[:12] if os.path.isfile(path) else "missing"


def cmd_compare(args):
    slacks = command_slacks(args.signoff, args.mode, args.corner)
    script = command_script(args.signoff, args.mode, args.corner)
    ends = [line.strip() for line in open(args.endpoints) if line.strip()]
    readings = {}
    for item in args.reading:
        name, path = item.split("=", 1)
        readings[name] = read_report(path)
    for name, _ in STEPS + [(side, "") for side, _, _ in SIDE]:
        if name not in readings:
            raise Fault(f"no reading '{name}'")

    # every endpoint has a path in every reading, and the reproduction equals the command
    faults = []
    for end in ends:
        if end not in slacks:
            faults.append(f"{end}: not among the command's endpoints")
        for name, report in readings.items():
            if end not in report["paths"]:
                faults.append(f"{end}: not listed in reading {name}")
            elif report["paths"][end] is None:
                faults.append(f"{end}: no path in reading {name}")
    if faults:
        raise Fault("; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))
    for end in ends:
        reproduced = readings["reproduced"]["paths"][end]["slack"]
        if abs(reproduced - slacks[end]) > TOLERANCE:
            faults.append(f"{end}: reproduced {reproduced:.4f} ps, the command {slacks[end]:.4f} ps")
    if faults:
        raise Fault("the reproduction does not match the command: " + "; ".join(faults[:10]))

    # the command's own path report, in ns, for the endpoints that it holds
    own = {}
    report_path = os.path.join(args.signoff, "timing", args.mode, args.corner, "setup.rpt")
    if not os.path.isfile(report_path):
        raise Fault(f"no path report {report_path}")
    for block in re.split(r"\n(?=Startpoint: )", open(report_path).read()):
        if block.startswith("Startpoint: ") and "data arrival time" in block and "Path Group: path delay" not in block:
            path = parse_path(block.split("\n"), f"{report_path}", scale=1000.0)
            if path["end"] in ends and path["end"] not in own:
                own[path["end"]] = path
    if not own:
        raise Fault(f"{report_path}: none of the endpoints is in the command's path report")

    lines = []
    lines.append(f"setup at {args.corner}, mode {args.mode}, level {args.level}; times in ps")
    lines.append("")
    lines.append("readings")
    for name, label in [("signoff", "the sign-off command")] + STEPS + [(side, label) for side, _, label in SIDE]:
        if name == "signoff":
            ranked = sorted(slacks.values())
            lines.append(f"  {name:11s} worst {ranked[0]:8.2f}  {label}")
            continue
        report = readings[name]
        head = report["header"]
        first = min(slack for _, slack in report["worst"])
        aim = " ".join(head.get("aim", [])) or "off"
        lines.append(f"  {name:11s} worst {first:8.2f}  {label}; {head['timer'][0]}, corners {' '.join(head['corners'])}, "
                     f"sdc {' '.join(head['sdc'])}, vars {' '.join(head.get('vars', [])) or 'none'}, aim {aim}, "
                     f"spef {os.path.basename(head['spef'][0])}")
    lines.append("")

    # constraints as held
    lines.append("constraints as held (derates, uncertainty, clocks)")
    for name in [step for step, _ in STEPS] + [side for side, _, _ in SIDE]:
        held = [line for line in readings[name]["held"] if not line.startswith("create_clock")]
        clocks = " ".join(f"{clock} {kind}" for clock, kind in sorted(readings[name]["clocks"].items()))
        lines.append(f"  {name:11s} {clocks}; " + "; ".join(sorted(set(held))))
    lines.append("")
    lines.append("port delays: reference pins of the mean clock arrival")
    for name in [step for step, _ in STEPS] + [side for side, _, _ in SIDE]:
        references = readings[name]["references"]
        pins = sorted({(clock, pin) for _, clock, pin in references})
        same = "the same as the reproduction's" if references == readings["reproduced"]["references"] else "DIFFERENT from the reproduction's"
        lines.append(f"  {name:11s} {len(references)} port delays, " + ", ".join(f"{clock} {pin}" for clock, pin in pins) + f"; {same}")
    lines.append("")

    # the tile's view and the other libraries
    lines.append("libraries of the slow corner")
    command_libs = {os.path.basename(lib): digest(lib) for lib in script["libs"]}
    for name in [step for step, _ in STEPS] + [side for side, _, _ in SIDE]:
        libs = readings[name]["liberty"]
        slow = [lib for corner, lib in libs if corner in ("slow", "SS")]
        if not slow:
            raise Fault(f"reading {name}: no slow libraries listed")
        mine = {os.path.basename(lib): digest(lib) for lib in slow}
        differ = sorted(base for base in set(mine) | set(command_libs) if mine.get(base) != command_libs.get(base))
        lines.append(f"  {name:11s} {len(mine)} files, "
                     + ("same names and contents as the command's" if not differ else "differ: " + ", ".join(differ)))
    lines.append("")

    # slack by endpoint and reading, and each step's change
    columns = ["signoff"] + [step for step, _ in STEPS]
    lines.append("slack by endpoint")
    lines.append("  " + f"{'endpoint':58s}" + "".join(f"{name:>11s}" for name in columns) + f"{'corners':>11s}{'own_spef':>11s}{'tables':>11s}")
    for end in ends:
        row = [slacks[end]] + [readings[step]["paths"][end]["slack"] for step, _ in STEPS]
        row.append(readings["corners"]["paths"][end]["slack"])
        row.append(readings["own_spef"]["paths"][end]["slack"])
        row.append(readings["tables"]["paths"][end]["slack"])
        lines.append("  " + f"{end[:58]:58s}" + "".join(f"{value:11.2f}" for value in row))
    lines.append("")
    lines.append("change of slack by step (later minus earlier), mean and range over the endpoints")
    previous = "reproduced"
    steps = [(step, previous_step) for (step, _), (previous_step, _) in zip(STEPS[1:], STEPS[:-1])]
    steps += [(side, base) for side, base, _ in SIDE]
    for step, base in steps:
        deltas = [readings[step]["paths"][end]["slack"] - readings[base]["paths"][end]["slack"] for end in ends]
        lines.append(f"  {base:>11s} -> {step:11s} mean {sum(deltas) / len(deltas):8.2f}  from {min(deltas):8.2f} to {max(deltas):8.2f}")
    lines.append("")

    # the whole difference, flow minus command, term by term
    for title, later, earlier in (("flow minus sign-off", "flow", "reproduced"), ("aim step", "aim", "flow_load"),
                                  ("timer step", "tool", "reproduced"), ("extraction step", "flow", "aim"),
                                  ("extraction without the aim", "own_spef", "flow_load"),
                                  ("constraints step", "flow_sdc", "tool"), ("load step", "flow_load", "flow_sdc")):
        lines.append(f"{title}: terms of slack ({later} minus {earlier}); end slew is the change of the data slew at the endpoint")
        lines.append("  " + f"{'endpoint':58s}" + "".join(f"{term:>10s}" for term in TERMS + ["total", "end slew"]))
        sums = {term: 0.0 for term in TERMS + ["total", "end slew"]}
        for end in ends:
            new = readings[later]["paths"][end]
            old = readings[earlier]["paths"][end]
            if abs(new["period"] - old["period"]) > 1e-3:
                raise Fault(f"{end}: {later} and {earlier} time different clock edges")
            values = [new[term] - old[term] for term in TERMS]
            values.append(new["slack"] - old["slack"])
            values.append(new["end_slew"] - old["end_slew"])
            for term, value in zip(TERMS + ["total", "end slew"], values):
                sums[term] += value
            lines.append("  " + f"{end[:58]:58s}" + "".join(f"{value:10.2f}" for value in values))
        lines.append("  " + f"{'mean':58s}" + "".join(f"{sums[term] / len(ends):10.2f}" for term in TERMS + ["total", "end slew"]))
        lines.append("")

    lines.append("the command's own path report against the reproduction (cells and wires together, since it lists no input pins)")
    for end, path in own.items():
        mine = readings["reproduced"]["paths"][end]
        gaps = {term: path[term] - mine[term] for term in ("launch", "capture", "crpr", "uncertainty", "setup", "ports")}
        gaps["cells and wires"] = path["data"] - mine["data"]
        gaps["slack"] = path["slack"] - mine["slack"]
        worst_gap = max(abs(value) for value in gaps.values())
        # its report gives ns to four places, so each figure is within 0.05 ps
        if worst_gap > 0.15:
            raise Fault(f"{end}: the command's report and the reproduction differ by {worst_gap:.4f} ps")
        lines.append(f"  {end}: slack {path['slack']:.2f}, largest term gap {worst_gap:.3f} ps")
    own_caps = net_capacitance(args.own_spef)
    command_caps = net_capacitance(script["spef"])
    common = [name for name in own_caps if name in command_caps]
    if len(common) < 0.99 * len(command_caps):
        raise Fault(f"only {len(common)} of the command's {len(command_caps)} nets are in {args.own_spef}")
    ratios = sorted(own_caps[name] / command_caps[name] for name in common if command_caps[name] > 0.5)
    own_total = sum(own_caps[name] for name in common)
    command_total = sum(command_caps[name] for name in common)
    lines.append("")
    lines.append(f"net capacitance, the flow's extraction against the command's: {len(common)} nets, "
                 f"{own_total:.0f} against {command_total:.0f} fF in all ({own_total / command_total:.3f}), "
                 f"median net {ratios[len(ratios) // 2]:.3f} over {len(ratios)} nets above 0.5 fF")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("inputs", "endpoints", "compare"):
        sub = commands.add_parser(name)
        sub.add_argument("--signoff", required=True)
        sub.add_argument("--mode", default="func")
        sub.add_argument("--corner", default="SS")
        sub.add_argument("--out", required=True)
        if name == "endpoints":
            sub.add_argument("--flow", required=True)
            sub.add_argument("--count", type=int, default=10)
            sub.add_argument("--named", required=True, help="file of endpoints to add, one a line")
        if name == "compare":
            sub.add_argument("--level", required=True)
            sub.add_argument("--endpoints", required=True)
            sub.add_argument("--own-spef", required=True)
            sub.add_argument("--reading", action="append", default=[])
    args = parser.parse_args()
    try:
        {"inputs": cmd_inputs, "endpoints": cmd_endpoints, "compare": cmd_compare}[args.command](args)
    except Fault as fault:
        print(f"setup-correlation: FAIL: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
