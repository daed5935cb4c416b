#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_lef(paths):
    macros, sites, layers = {}, {}, []
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
    return macros, sites, layers


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(site, int(x) / units, int(y) / units, int(count))
            for site, x, y, count in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M)]
    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components.append({
            "name": words[1].replace("\\", ""), "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    pins = []
    for item in statements(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", item)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": None})
            continue
        x, y = int(place.group(2)), int(place.group(3))
        box = [int(value) for value in layer.group(2, 3, 4, 5)]
        pins.append({
            "name": name, "use": use.group(1) if use else "SIGNAL", "layer": layer.group(1),
            "box": ((x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units),
        })
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1].replace("\\", "")
        nets[name] = {
            "pins": [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", item)],
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", item)),
        }
    special = set()
    for item in statements(text, "SPECIALNETS"):
        special |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "special": special}


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def pin_edge(box, die, tolerance=0.01):
    lx, ly, ux, uy = die
    if abs(box[1] - ly) < tolerance:
        return "bottom"
    if abs(box[3] - uy) < tolerance:
        return "top"
    if abs(box[0] - lx) < tolerance:
        return "left"
    if abs(box[2] - ux) < tolerance:
        return "right"
    return "inside"


def first_match(name, rules):
    for pattern, value in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the settings that the make flow exports "
                                                 "to the floorplan and scan targets; exits 1 on any miss.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the routing limits")
    args = parser.parse_args()
    env = os.environ

    macros, sites, layers = read_lef([env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split())
    design = read_def(args.def_file)
    check = Check()

    # routing limits, from the configuration and what it includes
    limits = {}
    config = tomllib.load(open(args.config, "rb"))
    for include in [config.get("include", [])] if isinstance(config.get("include"), str) else config.get("include", []):
        limits.update(tomllib.load(open(include, "rb")).get("routing", {}))
    limits.update(config.get("routing", {}))
    top_layer = limits.get("top_layer")
    supply_layer = limits.get("top_supply_layer")
    check.judge(top_layer is not None and env["MAX_ROUTING_LAYER"] == top_layer,
                "top routing layer %s, sign-off allows %s" % (env["MAX_ROUTING_LAYER"], top_layer))
    level = {name: index for index, name in enumerate(layers)}
    signal_layers = set()
    for net in design["nets"].values():
        signal_layers |= net["layers"]
    high = sorted(name for name in signal_layers if level.get(name, 99) > level.get(top_layer, -1))
    check.judge(not high, "signal wires above %s: %s" % (top_layer, ", ".join(high) or "none"))
    high = sorted(name for name in design["special"] if level.get(name, 99) > level.get(supply_layer, -1))
    check.judge(not high, "supply wires above %s: %s" % (supply_layer, ", ".join(high) or "none"))

    # core and utilization
    core = [min(x for _, x, _, _ in design["rows"]), min(y for _, _, y, _ in design["rows"]), 0.0, 0.0]
    core[2] = max(x + count * sites[site][0] for site, x, _, count in design["rows"])
    core[3] = max(y + sites[site][1] for site, _, y, _ in design["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design["components"]:
        width, height, kind = macros[component["master"]]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    target = float(env["CORE_UTILIZATION"])
    check.judge(utilization <= target,
                "utilization %.1f%% of a %.1f x %.1f um core, target %.0f%% after tree and repair"
                % (utilization, core[2] - core[0], core[3] - core[1], target))

    # keep-outs: cells inside the core, and clear of every macro's halo
    outside = [c["name"] for c in design["components"]
               if macros[c["master"]][2] == "CORE" and c["x"] is not None
               and not (core[0] - 1e-3 <= c["x"] and core[1] - 1e-3 <= c["y"]
                        and c["x"] + macros[c["master"]][0] <= core[2] + 1e-3
                        and c["y"] + macros[c["master"]][1] <= core[3] + 1e-3)]
    check.judge(not outside, "cells outside the core: %d %s" % (len(outside), " ".join(outside[:5])))
    blocks = [c for c in design["components"] if macros[c["master"]][2] == "BLOCK"]
    halo = [float(value) for value in env.get("MACRO_PLACE_HALO", "0 0").split()]
    intruders = 0
    for block in blocks:
        width, height, _ = macros[block["master"]]
        if block["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (block["x"] - halo[0], block["y"] - halo[1], block["x"] + width + halo[0], block["y"] + height + halo[1])
        for cell in design["components"]:
            size = macros[cell["master"]]
            if size[2] != "CORE" or cell["x"] is None:
                continue
            if cell["x"] < box[2] and cell["x"] + size[0] > box[0] and cell["y"] < box[3] and cell["y"] + size[1] > box[1]:
                intruders += 1
    check.judge(intruders == 0, "cells in the halos of %d macros: %d" % (len(blocks), intruders))

    # macro orientation
    rules = [entry.split(":") for entry in env.get("MACRO_ORIENTATIONS", "").split()]
    wrong = [b["name"] for b in blocks if first_match(b["name"], rules) not in (None, b["orient"])]
    check.judge(not wrong, "macros in the wrong orientation: %d %s" % (len(wrong), " ".join(wrong[:5])))

    # pins: side, layer, and the pins held to the middle of their edge
    sides = [entry.split(":") for entry in env["PIN_SIDES"].split()]
    vertical = env["IO_PLACER_V"].split()
    horizontal = env["IO_PLACER_H"].split()
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    misplaced = []
    for pin in signals:
        if pin["layer"] is None:
            misplaced.append(pin["name"] + " (unplaced)")
            continue
        edge = pin_edge(pin["box"], design["die"])
        allowed = vertical if edge in ("bottom", "top") else horizontal
        if edge != first_match(pin["name"], sides) or pin["layer"] not in allowed:
            misplaced.append("%s (%s, %s)" % (pin["name"], edge, pin["layer"]))
    check.judge(not misplaced, "%d signal pins by %s: %d off their side or layer %s"
                % (len(signals), env["PIN_SIDES"], len(misplaced), " ".join(misplaced[:5])))
    width = design["die"][2] - design["die"][0]
    for name in env.get("CENTRED_PINS", "").split():
        pin = next((pin for pin in signals if pin["name"] == name and pin["layer"]), None)
        offset = abs((pin["box"][0] + pin["box"][2]) / 2 - width / 2) if pin else float("inf")
        check.judge(offset <= 0.02 * width, "%s %.2f um from the middle of its edge" % (name, offset))

    # scan: every flop a scan flop, and every scan flop on a chain
    flops = [c for c in design["components"] if fnmatch.fnmatchcase(c["master"], "DFF*")]
    scan = {c["name"] for c in design["components"] if fnmatch.fnmatchcase(c["master"], env["SCAN_FLOP_PATTERN"])}
    check.judge(scan and not flops, "%d scan flops, %d other flops %s"
                % (len(scan), len(flops), " ".join(c["name"] for c in flops[:5])))
    connected = {comp: set() for comp in scan}
    for net in design["nets"].values():
        for comp, pin in net["pins"]:
            if comp in connected:
                connected[comp].add(pin)
    open_pins = sorted(name for name, pins in connected.items() if not {"SI", "SE"} <= pins)
    check.judge(not open_pins, "scan flops without SI or SE: %d %s" % (len(open_pins), " ".join(open_pins[:5])))

    # threshold flavours, taps and endcaps aside
    logic = [c for c in design["components"] if macros[c["master"]][2] == "CORE" and c["master"] != env["TAP_CELL_NAME"]]
    fast = [c for c in logic if c["master"].endswith("_SL")]
    count_share = 100.0 * len(fast) / max(len(logic), 1)
    area_share = 100.0 * sum(macros[c["master"]][0] * macros[c["master"]][1] for c in fast) / max(
        sum(macros[c["master"]][0] * macros[c["master"]][1] for c in logic), 1e-9)
    limit = float(env["SLVT_SHARE_MAX"])
    check.judge(count_share <= limit and area_share <= limit,
                "SLVT %.1f%% of %d cells, %.1f%% of their area, at most %.0f%%" % (count_share, len(logic), area_share, limit))

    print("%d of the checks failed" % check.failures if check.failures else "all checks passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
