#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 1e-6
PHYSICAL = ("FILLER", "TAPCELL")
SLVT_SWAP = "every SLVT cell on LVT"
FLOP_SWAP = "every scan flop on the smallest size"
SIZE_SWAP = "every cell on its master before placement"


class Fault(Exception):
    pass


def read_tsv(path, columns):
    path = Path(path)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise Fault(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Fault(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        row = dict(zip(columns, fields))
        for column in columns:
            if column.endswith("_w"):
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Fault(f"{path}:{number}: {column} is not a number") from None
        rows.append(row)
    if not rows:
        raise Fault(f"{path}: no rows")
    return rows


def read_components(path):
    declared = None
    components = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
        else:
            raise Fault(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise Fault(f"{path}: COMPONENTS declares {declared}, lists {len(components)}")
    return components


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                areas[macro] = float(fields[1]) * float(fields[3])
    if not areas:
        raise Fault("no cell size in the LEF files")
    return areas


def read_groups(path):
    text = Path(path).read_text()
    if "SCRIPT FINISHED" not in text:
        raise Fault(f"{path}: the command's group script did not finish")
    groups = {}
    clocks = []
    for line in text.splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            if group == "clock" or name not in groups:
                groups[name] = group
        elif line.startswith("CLOCK "):
            clocks.append(line.split()[1])
    if not groups or not clocks:
        raise Fault(f"{path}: no GROUP or CLOCK lines")
    return groups, clocks


def check_finished(path):
    text = Path(path).read_text()
    if "SCRIPT FINISHED" not in text or "\nError:" in text:
        raise Fault(f"{path}: the command's power script did not finish cleanly")


def read_config(path, seen=None):
    seen = seen or set()
    path = Path(path)
    if path in seen:
        return {}, []
    seen.add(path)
    config = tomllib.loads(path.read_text())
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    macros = [macro["name"] for macro in config.get("macro", [])]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_mw, more_macros = read_config(include, seen)
        macro_mw.update(more_mw)
        macros += more_macros
    return macro_mw, macros


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        raise Fault(f"report.json has no figure {name}")
    return float(figures[name])


def stage_list(entries):
    stages = []
    for entry in entries:
        label, _, path = entry.partition("=")
        if not path:
            raise Fault(f"stage DEF {entry} is not STAGE=PATH")
        stages.append((label, path))
    return stages


def origins(stages):
    first = {}
    vt_since = {}
    history = {}
    final = None
    for label, path in stages:
        components = read_components(path)
        for name, master in components.items():
            if name not in first:
                first[name] = label
            if name not in history or history[name][0] != master:
                history[name] = (master, label)
        final = components
    for name, master in final.items():
        vt_since[name] = history[name][1]
    return final, first, vt_since


def read_replays(paths):
    steps = {}
    checks = []
    for path in paths:
        path = Path(path)
        report = path.with_suffix(".tsv")
        if not report.is_file():
            raise Fault(f"{report}: replay report is missing")
        lines = [line.split("\t") for line in report.read_text().splitlines()]
        if not lines:
            raise Fault(f"{report}: empty")
        stage = lines[0][0]
        kept = stage.endswith("_kept")
        same = [int(line[4]) for line in lines if line[1:3] == ["against_stage", "same"]]
        differing = [int(line[4]) for line in lines if line[1:3] == ["against_stage", "differing"]]
        if not kept and (not same or not differing):
            raise Fault(f"{report}: no comparison with the stage's DEF")
        added = collections.Counter()
        removed = collections.Counter()
        for line in lines:
            if line[2] == "added":
                name = line[3].split()[0]
                added[(line[1], name if re.fullmatch(r"[a-z_]+N", name) else "tie cells")] += int(line[4])
            elif line[2] == "removed":
                removed[line[1]] += int(line[4])
        checks.append((stage, same[0] if same else None, differing[0] if differing else None, added, removed))
        if kept:
            continue
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 4:
                raise Fault(f"{path}: unparsed line {line!r}")
            steps.setdefault(fields[0], {})[fields[2]] = fields[1]
    return steps, checks


def prefix_of(name):
    leaf = name.split("/")[-1]
    match = re.fullmatch(r"([a-z_]+?)_?\d+", leaf)
    return match.group(1) if match else None


LIMIT_CAUSES = {"load_slew": "slew", "wire": "slew", "max_cap": "capacitance", "max_fanout": "fanout",
                "max_length": "wire length"}


def repair_cause(name, stage, step):
    prefix = prefix_of(name)
    if prefix in ("input", "output", "port_buffer"):
        return "port buffers"
    if prefix == "hold":
        return "hold"
    if prefix in LIMIT_CAUSES:
        return "setup" if step == "repair_timing_setup" else LIMIT_CAUSES[prefix]
    if prefix == "rebuffer":
        return "placement buffering" if stage.endswith("3_1_place") else "setup"
    if prefix == "remap":
        return "setup, rebuilt logic"
    if prefix in ("split", "clone"):
        return "setup"
    return None


def classify(design, first_stage, synthesized, eco_stage, steps):
    name, master, group = design["name"], design["cell"], design["group"]
    if master.startswith(PHYSICAL):
        return "physical"
    if group == "clock":
        if master.startswith("ICG"):
            return "clock gates"
        if name.startswith("axi_clk_delay"):
            return "axi_clk delay chain"
        if master.startswith(("BUF", "INV")):
            return "clock buffers"
        raise Fault(f"{name} ({master}) drives a clock and is no buffer, inverter or clock gate")
    if group == "sequential":
        return "registers"
    if master.startswith("TIE"):
        return "tie cells"
    stage = first_stage[name]
    if stage == synthesized:
        return "logic, synthesized"
    if stage == eco_stage:
        return "logic, ECO patch"
    step = steps.get(stage.split(":")[-1], {}).get(name)
    cause = repair_cause(name, stage, step)
    if cause is None:
        raise Fault(f"{name} ({master}) first appears in {stage} and its name gives no cause")
    return "repair: " + cause


class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, count, area, internal, switching, leakage):
        self.count += count
        self.area += area
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [f"[{title}]"]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def whatif(title, path, instances_by_name, kinds, set_in):
    moved = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_stage = collections.defaultdict(lambda: [0, 0.0, 0.0])
    around = 0.0
    saving = {}
    for row in read_tsv(path, ["instance", "cell", "before_w", "after_w"]):
        name = row["instance"]
        if name not in instances_by_name:
            raise Fault(f"{path}: {name} is not in instances.tsv")
        command = instances_by_name[name]
        if abs(row["before_w"] - command["total_w"]) > 1e-9 * abs(command["total_w"]) + 1e-15:
            raise Fault(f"{path}: {name} does not reproduce the command's power")
        if row["cell"] != command["cell"]:
            saving[name] = row["before_w"] - row["after_w"]
            for entry in (moved[kinds.get(name, "macros")], by_stage[set_in.get(name, "macros")]):
                entry[0] += 1
                entry[1] += row["before_w"]
                entry[2] += row["after_w"]
        else:
            around += row["before_w"] - row["after_w"]
    rows = [[kind, count, mw(before), mw(after), mw(before - after)]
            for kind, (count, before, after) in sorted(moved.items())]
    saved = sum(before - after for _count, before, after in moved.values())
    if not moved:
        rows.append(["no cell to change", 0, "", "", ""])
    rows.append(["cells around them", "", "", "", mw(around)])
    rows.append(["all", sum(entry[0] for entry in moved.values()), "", "", mw(saved + around)])
    stage_rows = [[stage, count, mw(before), mw(after), mw(before - after)]
                  for stage, (count, before, after) in sorted(by_stage.items())]
    return (table(title, ["class", "cells", "before_mw", "after_mw", "saved_mw"], rows) + "\n"
            + table(title + ", by the stage that set the cell", ["stage", "cells", "before_mw", "after_mw",
                                                                  "saved_mw"], stage_rows)), saving


def mw(watts):
    return f"{watts * 1e3:.3f}"


def breakdown(label, folder, config, stages, lef_areas, clock_pins, leakage_ss, swaps, slack_path, replays,
              tile_figures=None):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    power_mw = figure(report, "power_mw")
    command = {name: figure(report, name + "_power_mw")
               for name in ("clock", "sequential", "combinational", "macro", "leakage")}
    check_finished(folder / "power" / "power.log")
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    macro_mw, macro_names = read_config(config)

    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = read_tsv(folder / "power" / "instances.tsv", columns)
    instances_by_name = {row["instance"]: row for row in instances}
    final, first_stage, vt_since = origins(stage_list(stages))
    listed = {row["instance"] for row in instances}
    if listed != set(final):
        raise Fault(f"{label}: instances.tsv lists {len(listed)} instances, the final DEF {len(final)}; "
                    f"{len(listed - set(final))} only in the table, {len(set(final) - listed)} only in the DEF")

    pin_columns = columns + ["clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_total_w"]
    clock_part = {}
    for row in read_tsv(clock_pins, pin_columns):
        clock_part[row["instance"]] = row
    leakage = {row["instance"]: row["leakage_w"]
               for row in read_tsv(leakage_ss, ["instance", "cell", "leakage_w"])}
    steps, replay_checks = read_replays(replays)

    synthesized = stages[0].partition("=")[0]
    eco_stage = next((entry.partition("=")[0] for entry in stages if entry.startswith("eco:")), None)

    classes = collections.defaultdict(Sum)
    command_groups = collections.defaultdict(float)
    vt_sums = collections.defaultdict(Sum)
    slvt_by_class = collections.defaultdict(Sum)
    slvt_by_stage = collections.defaultdict(Sum)
    own = Sum()
    leakage_classes = collections.defaultdict(float)
    leakage_vt = collections.defaultdict(float)
    macro_rows = collections.defaultdict(list)
    unattributed_steps = collections.Counter()
    kinds = {}
    set_in = {}
    for row in instances:
        name, master = row["instance"], row["cell"]
        parts = (row["internal_w"], row["switching_w"], row["leakage_w"])
        if abs(sum(parts) - row["total_w"]) > 1e-15 + 1e-6 * abs(row["total_w"]):
            raise Fault(f"{name}: internal, switching and leakage do not add up to its total")
        if name not in leakage:
            raise Fault(f"{name} has no leakage at the slow corner")
        if master in macro_names:
            macro_rows[master].append(row)
            leakage_classes["macro " + master] += leakage[name]
            command_groups["macro"] += row["total_w"]
            continue
        leakage_classes["own cells"] += leakage[name]
        design = {"name": name, "cell": master, "group": groups.get(name, "combinational")}
        command_groups[design["group"]] += row["total_w"]
        kind = classify(design, first_stage, synthesized, eco_stage, steps)
        kinds[name] = kind
        since = vt_since[name]
        how = "added" if first_stage[name] == since else "changed"
        set_in[name] = f"{'synthesis' if since == synthesized else since}, {how}"
        area = lef_areas.get(master)
        if area is None:
            raise Fault(f"{master} has no size in the LEF files")
        if kind == "physical":
            if row["total_w"]:
                raise Fault(f"{name} ({master}) is a filler or tap with power")
            classes[kind].add(1, area, 0.0, 0.0, 0.0)
            continue
        stage = first_stage[name].split(":")[-1]
        if stage in steps and name not in steps[stage] and kind.startswith("repair"):
            unattributed_steps[stage] += 1
        if kind == "registers":
            if name not in clock_part:
                raise Fault(f"register {name} has no clock pin figure")
            pin_row = clock_part[name]
            if abs(pin_row["total_w"] - row["total_w"]) > 1e-9 * abs(row["total_w"]) + 1e-15:
                raise Fault(f"{name}: the clock pin run does not reproduce the command's power")
            clock_internal = pin_row["clock_internal_w"] + pin_row["clock_switching_w"]
            classes["sinks' clock pins"].add(0, 0.0, clock_internal, 0.0, 0.0)
            classes["registers"].add(1, area, row["internal_w"] - clock_internal, row["switching_w"],
                                     row["leakage_w"])
        else:
            classes[kind].add(1, area, *parts)
        own.add(1, area, *parts)
        vt = vt_of(master) or "other"
        vt_sums[vt].add(1, area, *parts)
        leakage_vt[vt] += leakage[name]
        if vt == "SLVT":
            slvt_by_class[kind].add(1, area, *parts)
            slvt_by_stage[(since, how)].add(1, area, *parts)

    # the command's own classes are rebuilt exactly from its groups
    checks = []
    for group in ("clock", "sequential", "combinational"):
        mine = command_groups[group] * 1e3
        if abs(mine - command[group]) > TOLERANCE_MW:
            raise Fault(f"{label}: the {group} group sums to {mine:.6f} mW, {group}_power_mw is {command[group]:.6f}")
        checks.append(f"{group} group {mine:.6f} mW equals {group}_power_mw")

    # macros: the SRAM's Liberty power with the configuration's adder, each tile with its own run's power
    macro_classes = {}
    for master, rows in sorted(macro_rows.items()):
        liberty = Sum()
        for row in rows:
            liberty.add(1, 0.0, row["internal_w"], row["switching_w"], row["leakage_w"])
        adder = macro_mw.get(master)
        if adder is None and tile_figures and master in tile_figures:
            adder = tile_figures[master]
        if adder is None:
            raise Fault(f"{label}: no power for macro {master} from the configuration or its own run")
        macro_classes[master] = (liberty, adder)
    macro_total = sum(liberty.total * 1e3 + adder * liberty.count for liberty, adder in macro_classes.values())
    if abs(macro_total - command["macro"]) > TOLERANCE_MW:
        raise Fault(f"{label}: macros sum to {macro_total:.6f} mW, macro_power_mw is {command['macro']:.6f}")
    if macro_classes:
        checks.append(f"macros {macro_total:.6f} mW equal macro_power_mw")

    class_total = sum(item.total for item in classes.values()) * 1e3 + macro_total
    if abs(class_total - power_mw) > TOLERANCE_MW:
        raise Fault(f"{label}: the classes add up to {class_total:.6f} mW, the command's power_mw is {power_mw:.6f}")
    checks.append(f"classes {class_total:.6f} mW equal power_mw {power_mw:.6f} mW")

    out = [f"== {label}: {folder}\n",
           f"power_mw {power_mw:.3f} at the typical corner on the workload; clocks {', '.join(clocks)}\n"]

    order = ["clock buffers", "clock gates", "axi_clk delay chain", "sinks' clock pins", "registers",
             "logic, synthesized", "logic, ECO patch", "tie cells"]
    repairs = sorted(kind for kind in classes if kind.startswith("repair"))
    rows = []

    def share(watts):
        return f"{100 * watts * 1e3 / power_mw:.2f}"

    for master, (liberty, adder) in macro_classes.items():
        total = liberty.total + adder * 1e-3 * liberty.count
        rows.append([f"macro {master}", liberty.count, "", mw(liberty.internal),
                     mw(liberty.switching), mw(liberty.leakage), f"{adder * liberty.count:.3f}", mw(total),
                     share(total)])
    for kind in order + repairs:
        if kind in classes:
            item = classes[kind]
            rows.append([kind, item.count or "", f"{item.area:.1f}" if item.area else "", mw(item.internal),
                         mw(item.switching), mw(item.leakage), "", mw(item.total), share(item.total)])
    rows.append(["own cells", own.count, f"{own.area:.1f}", mw(own.internal), mw(own.switching), mw(own.leakage),
                 "", mw(own.total), share(own.total)])
    rows.append(["all", "", "", "", "", "", "", f"{class_total:.3f}", share(class_total * 1e-3)])
    out.append(table(f"{label} classes", ["class", "cells", "area_um2", "internal_mw", "switching_mw",
                                          "leakage_mw", "added_mw", "total_mw", "pct"], rows))

    rows = [[kind[len("repair: "):], classes[kind].count, f"{classes[kind].area:.1f}", mw(classes[kind].internal),
             mw(classes[kind].switching), mw(classes[kind].total), share(classes[kind].total)] for kind in repairs]
    out.append(table(f"{label} repair cells by cause", ["cause", "cells", "area_um2", "internal_mw",
                                                        "switching_mw", "total_mw", "pct"], rows))

    rows = []
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if vt in vt_sums:
            item = vt_sums[vt]
            rows.append([vt, item.count, f"{100 * item.count / own.count:.1f}", f"{item.area:.1f}",
                         f"{100 * item.area / own.area:.1f}", mw(item.leakage), mw(item.total),
                         f"{100 * item.total / own.total:.1f}"])
    out.append(table(f"{label} own cells by threshold", ["flavour", "cells", "cells_pct", "area_um2", "area_pct",
                                                         "leakage_mw", "total_mw", "power_pct"], rows))
    rows = [[kind, item.count, f"{item.area:.1f}", mw(item.leakage), mw(item.total),
             f"{100 * item.total / own.total:.1f}"] for kind, item in sorted(slvt_by_class.items())]
    out.append(table(f"{label} SLVT cells by class", ["class", "cells", "area_um2", "leakage_mw", "total_mw",
                                                      "pct_of_own"], rows))
    stage_order = {entry.partition("=")[0]: index for index, entry in enumerate(stages)}
    rows = [["synthesis" if stage == synthesized else stage, how, item.count, f"{item.area:.1f}", mw(item.leakage),
             mw(item.total)]
            for (stage, how), item in sorted(slvt_by_stage.items(),
                                             key=lambda entry: (stage_order[entry[0][0]], entry[0][1]))]
    out.append(table(f"{label} SLVT cells by the stage that made them SLVT",
                     ["stage", "as", "cells", "area_um2", "leakage_mw", "total_mw"], rows))

    savings = {}
    for title, path in swaps:
        text, savings[title] = whatif(f"{label} {title}, same activity", path, instances_by_name, kinds, set_in)
        out.append(text)

    # what the repairs spent, by the room that sign-off leaves on the cells' paths
    slack = {}
    for row in read_tsv(slack_path, ["instance", "cell", "slack_ps"]):
        try:
            slack[row["instance"]] = float(row["slack_ps"])
        except ValueError:
            raise Fault(f"{slack_path}: slack of {row['instance']} is not a number") from None
    groups = [("SLVT cells on LVT", "saved", lambda name: name in savings[SLVT_SWAP],
               lambda name, row: savings[SLVT_SWAP][name]),
              ("scan flops on x1", "saved", lambda name: name in savings[FLOP_SWAP],
               lambda name, row: savings[FLOP_SWAP][name]),
              ("setup buffers", "internal and leakage", lambda name: kinds.get(name) == "repair: setup",
               lambda name, row: row["internal_w"] + row["leakage_w"]),
              ("setup, rebuilt logic", "internal and leakage",
               lambda name: kinds.get(name) == "repair: setup, rebuilt logic",
               lambda name, row: row["internal_w"] + row["leakage_w"]),
              ("placement buffers", "internal and leakage",
               lambda name: kinds.get(name) == "repair: placement buffering",
               lambda name, row: row["internal_w"] + row["leakage_w"])]
    rows = []
    for group, measure, member, value in groups:
        bins = collections.defaultdict(lambda: [0, 0.0])
        for name, row in instances_by_name.items():
            if not member(name):
                continue
            if name not in slack:
                raise Fault(f"{name} has no setup slack at the slow corner")
            room = slack[name]
            key = "under 60" if room < 60 else "60 to 120" if room < 120 else "120 and over"
            bins[key][0] += 1
            bins[key][1] += value(name, row)
        rows.append([group, measure] + [f"{bins[key][0]} / {mw(bins[key][1])}"
                                        for key in ("under 60", "60 to 120", "120 and over")])
    out.append(table(f"{label} cells by setup slack at the slow corner (ps), cells / mW",
                     ["group", "figure", "under 60", "60 to 120", "120 and over"], rows))

    # repair steps are told apart by the names that a replay gave, which holds only where it rebuilt the stage
    for stage, same, differing, _added, _removed in replay_checks:
        if same is None:
            continue
        if differing:
            raise Fault(f"{label}: the replay of {stage} differs from the stage in {differing} instances")
        checks.append(f"replay of {stage} equals the stage ({same} instances)")

    rows = []
    for stage, same, differing, added, removed in replay_checks:
        for (step, prefix), count in sorted(added.items()):
            rows.append([stage, step, prefix, count, ""])
        for step, count in sorted(removed.items()):
            if count:
                rows.append([stage, step, "(removed)", "", count])
        if same is not None:
            rows.append([stage, "replay against the stage", f"same {same}", "", f"differing {differing}"])
    if rows:
        out.append(table(f"{label} repair steps replayed", ["stage", "step", "name", "added", "removed"], rows))
    if unattributed_steps:
        out.append(f"note: named by prefix alone, not found in the replay: "
                   f"{', '.join(f'{stage} {count}' for stage, count in sorted(unattributed_steps.items()))}\n")

    out.append(("checks", [f"{label}: {check}" for check in checks]))
    return {"label": label, "text": out, "power_mw": power_mw, "leakage": leakage_classes, "leakage_vt": leakage_vt,
            "macros": macro_classes, "command_leakage_mw": command["leakage"]}


def leakage_table(label, result, tile_leakage_mw=None, tile_count=0):
    rows = []
    total = 0.0
    for key, value in sorted(result["leakage"].items()):
        if key.startswith("macro "):
            continue
        rows.append([key, f"{value * 1e3:.3f}", "slow Liberty of the kit"])
        total += value * 1e3
    for vt, value in sorted(result["leakage_vt"].items()):
        rows.append([f"  of which {vt}", f"{value * 1e3:.3f}", ""])
    notes = []
    for master, (liberty, _adder) in result["macros"].items():
        view = result["leakage"].get("macro " + master, 0.0) * 1e3
        if view == 0.0 and tile_leakage_mw is not None and tile_count:
            value = tile_leakage_mw * tile_count
            rows.append([f"macro {master}", f"{value:.3f}",
                         f"{tile_count} x {tile_leakage_mw:.4f} mW, the tile's own run at the slow corner"])
            notes.append(f"{master}: its slow view states no leakage; each copy counts with its own run's")
        elif view == 0.0:
            raise Fault(f"{label}: macro {master} has no leakage at the slow corner")
        else:
            value = view
            rows.append([f"macro {master}", f"{value:.3f}", "typical view only: estimate"])
            notes.append(f"{master}: the kit gives a typical view alone (25 C, 0.7 V), so its figure is an estimate")
        total += value
    rows.append(["all", f"{total:.3f}", ""])
    text = table(f"{label} leakage at the slow corner (SS, 0.63 V, 100 C)", ["class", "leakage_mw", "source"], rows)
    text += f"typical corner, from the command: leakage_power_mw {result['command_leakage_mw']:.3f}\n"
    for note in notes:
        text += f"note: {note}\n"
    return text, total


def main():
    parser = argparse.ArgumentParser(description="power of the top and its tile by class")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--top-defs", nargs="+", required=True)
    parser.add_argument("--tile-defs", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--tile-clock-pins", required=True)
    parser.add_argument("--leakage", required=True)
    parser.add_argument("--tile-leakage", required=True)
    parser.add_argument("--slvt-swap", required=True)
    parser.add_argument("--tile-slvt-swap", required=True)
    parser.add_argument("--flop-swap", required=True)
    parser.add_argument("--tile-flop-swap", required=True)
    parser.add_argument("--size-swap", required=True)
    parser.add_argument("--tile-size-swap", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--tile-slack", required=True)
    parser.add_argument("--replays", nargs="+", required=True)
    parser.add_argument("--tile-replays", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        lef_areas = read_lef_areas(args.lef)
        tile_report = json.loads((Path(args.tile) / "report.json").read_text())
        tile_name = tile_report.get("top", "phase_tile")
        tile = breakdown(tile_name, args.tile, args.tile_config, args.tile_defs, lef_areas, args.tile_clock_pins,
                         args.tile_leakage, [(SLVT_SWAP, args.tile_slvt_swap), (FLOP_SWAP, args.tile_flop_swap),
                                             (SIZE_SWAP, args.tile_size_swap)],
                         args.tile_slack, args.tile_replays)
        top = breakdown(json.loads((Path(args.top) / "report.json").read_text()).get("name", "top"), args.top,
                        args.config, args.top_defs, lef_areas, args.clock_pins, args.leakage,
                        [(SLVT_SWAP, args.slvt_swap), (FLOP_SWAP, args.flop_swap), (SIZE_SWAP, args.size_swap)],
                        args.slack, args.replays,
                        tile_figures={tile_name: tile["power_mw"]})
        tile_leakage_text, tile_leakage = leakage_table(tile_name, tile)
        top_count = sum(liberty.count for master, (liberty, _) in top["macros"].items() if master == tile_name)
        top_leakage_text, _ = leakage_table(top["label"], top, tile_leakage, top_count)
    except (Fault, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power-breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    lines = []
    checks = []
    for result in (top, tile):
        for item in result["text"]:
            if isinstance(item, tuple):
                checks += item[1]
            else:
                lines.append(item)
    lines.append(top_leakage_text)
    lines.append(tile_leakage_text)
    lines.append(table("checks", ["check", "result"], [[check, "pass"] for check in checks]))
    lines.append("power-breakdown: PASS\n")
    Path(args.output).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
