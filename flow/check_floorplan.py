#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

PINS = {}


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
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    PINS.setdefault(name, {})[pin] = direction.group(1) if direction else "INPUT"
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


ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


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


def outline(component, macros):
    width, height, _ = macros[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


class Netlist:
    """Nets by pin, drivers and the single-input cells that a chain or a clock passes."""

    def __init__(self, design):
        self.master = {c["name"]: c["master"] for c in design["components"]}
        self.nets = {name: net["pins"] for name, net in design["nets"].items()}
        self.net_of = {pin: name for name, pins in self.nets.items() for pin in pins}

    def direction(self, comp, pin):
        if comp == "PIN":
            return "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        return PINS.get(self.master[comp], {}).get(pin, "INPUT")

    def through(self, comp):
        pins = PINS.get(self.master.get(comp), {})
        inputs = [pin for pin, way in pins.items() if way == "INPUT"]
        outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def loads(self, net, wanted, depth=64):
        found, frontier, seen = [], [net], set()
        for _ in range(depth):
            following = []
            for name in frontier:
                if name is None or name in seen:
                    continue
                seen.add(name)
                for comp, pin in self.nets.get(name, []):
                    if comp != "PIN" and self.direction(comp, pin) != "INPUT":
                        continue
                    if wanted(comp, pin):
                        found.append((comp, pin))
                    elif comp != "PIN" and self.through(comp):
                        following.append(self.net_of.get((comp, self.through(comp)[1])))
            frontier = following
        return found

    def source(self, net, depth=16):
        for _ in range(depth):
            driver = next(((comp, pin) for comp, pin in self.nets.get(net, [])
                           if (comp == "PIN" and self.direction(comp, pin) == "INPUT")
                           or (comp != "PIN" and self.direction(comp, pin) == "OUTPUT")), None)
            if driver is None or driver[0] == "PIN":
                return driver
            cell = self.through(driver[0])
            if self.master[driver[0]].startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif cell:
                net = self.net_of.get((driver[0], cell[0]))
            else:
                return driver
        return None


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

    # core and utilization, macros aside
    core = [min(x for _, x, _, _ in design["rows"]), min(y for _, _, y, _ in design["rows"]), 0.0, 0.0]
    core[2] = max(x + count * sites[site][0] for site, x, _, count in design["rows"])
    core[3] = max(y + sites[site][1] for site, _, y, _ in design["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design["components"]:
        width, height, kind = macros[component["master"]]
        if kind == "BLOCK":
            box = outline(component, macros)
            core_area -= max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
        else:
            cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    target = float(env["CORE_UTILIZATION"])
    check.judge(utilization <= target,
                "utilization %.1f%% of a %.1f x %.1f um core beside its macros, target %.0f%% after tree and repair"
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
        box = outline(block, macros)
        box = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        for cell in design["components"]:
            size = macros[cell["master"]]
            if size[2] != "CORE" or cell["x"] is None:
                continue
            if cell["x"] < box[2] and cell["x"] + size[0] > box[0] and cell["y"] < box[3] and cell["y"] + size[1] > box[1]:
                intruders += 1
    check.judge(intruders == 0, "cells in the halos of %d macros: %d" % (len(blocks), intruders))

    # macro orientation
    rules = [(pattern, ORIENTATIONS.get(orient, orient)) for pattern, orient in
             (entry.split(":") for entry in env.get("MACRO_ORIENTATIONS", "").split())]
    wrong = [b["name"] for b in blocks if first_match(b["name"], rules) not in (None, b["orient"])]
    check.judge(not wrong, "macros in the wrong orientation: %d %s" % (len(wrong), " ".join(wrong[:5])))

    # tile rows on either side of the spine, which holds the SRAMs and the side pins
    die = design["die"]
    spine = (die[1], die[3])
    if env.get("TILE_MASTER"):
        tiles = sorted((int(re.search(r"\d+", c["name"]).group()), c) for c in blocks if c["master"] == env["TILE_MASTER"])
        columns = len(tiles) // 2
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        target_aspect = float(env["DIE_ASPECT_RATIO"])
        check.judge(abs(aspect - target_aspect) <= 0.05 * target_aspect,
                    "die %.1f x %.1f um, %.2f:1, target %g:1" % (die[2] - die[0], die[3] - die[1], aspect, target_aspect))
        check.judge(columns > 0 and len(tiles) == 2 * columns, "%d tiles in two rows of %d" % (len(tiles), columns))
        boxes = {index: outline(tile, macros) for index, tile in tiles}
        wrong = []
        for index, tile in tiles:
            north = index < columns
            partner = boxes.get(index + columns if north else index - columns)
            box = boxes[index]
            if tile["orient"] != ("N" if north else "FS") or partner is None or abs(box[0] - partner[0]) > 1e-3 \
                    or abs(box[3] - die[3] if north else box[1] - die[1]) > 1e-3:
                wrong.append("%s (%s at %.3f %.3f)" % (tile["name"], tile["orient"], box[0], box[1]))
        check.judge(columns and not wrong, "tiles off their place (north row R0 at the top edge, south row MX at the "
                    "bottom edge, tile k over tile k + %d): %d %s" % (columns, len(wrong), " ".join(wrong[:4])))
        if columns and len(tiles) == 2 * columns:
            spine = (max(boxes[index][3] for index in range(columns, 2 * columns)),
                     min(boxes[index][1] for index in range(columns)))
            limit = float(env["TILE_CHANNEL_MAX"])
            widths = []
            crowded = []
            for row in (range(columns), range(columns, 2 * columns)):
                ordered = sorted((boxes[index] for index in row), key=lambda box: box[0])
                for left, right in zip(ordered, ordered[1:]):
                    channel = (left[2], min(left[1], right[1]), right[0], max(left[3], right[3]))
                    widths.append(channel[2] - channel[0])
                    crowded += [c["name"] for c in design["components"] if c["x"] is not None and
                                macros[c["master"]][2] != "BLOCK" and overlaps(outline(c, macros), channel)]
            check.judge(widths and 0 < min(widths) and max(widths) <= limit,
                        "%d channels %.3f to %.3f um wide, at most %g" % (len(widths), min(widths, default=0),
                                                                     max(widths, default=0), limit))
            check.judge(not crowded, "cells in the channels: %d %s" % (len(crowded), " ".join(crowded[:5])))
        srams = [c for c in blocks if c["master"] == env.get("SRAM_MASTER")]
        outside = [c["name"] for c in srams if not (spine[0] - 1e-3 <= outline(c, macros)[1]
                                                     and outline(c, macros)[3] <= spine[1] + 1e-3)]
        check.judge(srams and not outside, "%d SRAMs, %d outside the spine from %.3f to %.3f um %s"
                    % (len(srams), len(outside), spine[0], spine[1], " ".join(outside[:4])))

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
        beside = edge in ("left", "right") and not (spine[0] - 1e-3 <= pin["box"][1] and pin["box"][3] <= spine[1] + 1e-3)
        if edge != first_match(pin["name"], sides) or pin["layer"] not in allowed or beside:
            misplaced.append("%s (%s, %s)" % (pin["name"], edge, pin["layer"]))
    check.judge(not misplaced, "%d signal pins by %s, side pins beside the spine: %d off their side, stretch or layer %s"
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

    # chains from each scan input to its scan output, through flops and the chains of hardened blocks
    netlist = Netlist(design)
    is_scan = lambda comp: comp in scan
    chains = {}
    faults = []
    blocks_passed = 0
    for chain in range(int(env["SCAN_CHAINS"])):
        members = []
        net = netlist.net_of.get(("PIN", "scan_in[%d]" % chain))
        while True:
            stops = netlist.loads(net, lambda comp, pin: (comp == "PIN" and pin.startswith("scan_out")) or (
                is_scan(comp) and pin == "SI") or (comp != "PIN" and macros[netlist.master[comp]][2] == "BLOCK"
                                                   and pin.startswith("scan_in")))
            if len(stops) != 1:
                faults.append("chain %d breaks after %d flops (%d ways on)" % (chain, len(members), len(stops)))
                break
            comp, pin = stops[0]
            if comp == "PIN":
                if pin != "scan_out[%d]" % chain:
                    faults.append("chain %d ends on %s" % (chain, pin))
                break
            if comp in members or any(comp in other for other in chains.values()):
                faults.append("chain %d meets %s twice" % (chain, comp))
                break
            if pin == "SI":
                members.append(comp)
                net = netlist.net_of.get((comp, "QN"))
            else:
                blocks_passed += 1
                net = netlist.net_of.get((comp, pin.replace("scan_in", "scan_out")))
        chains[chain] = members
    left_out = scan - {comp for members in chains.values() for comp in members}
    check.judge(not faults and not left_out, "%d scan chains, %d flops and %d chains of blocks on them, %d flops left out %s"
                % (len(chains), sum(len(members) for members in chains.values()), blocks_passed, len(left_out),
                   " ".join(faults[:3] + sorted(left_out)[:3])))

    # each chain on the flops of one clock, by the clock port that reaches them through buffers and clock gates
    chain = 0
    strangers = []
    for rule in env.get("SCAN_CLOCK_CHAINS", "clk:%s" % env["SCAN_CHAINS"]).split():
        clock, count = rule.split(":")
        for _ in range(int(count)):
            for comp in chains.get(chain, []):
                source = netlist.source(netlist.net_of.get((comp, "CLK")))
                if source != ("PIN", clock):
                    strangers.append("%s on chain %d" % (comp, chain))
            chain += 1
    check.judge(not strangers, "chains by clock (%s): %d flops on another clock's chain %s"
                % (env.get("SCAN_CLOCK_CHAINS", ""), len(strangers), " ".join(strangers[:3])))

    # synchronizers: the first stage takes an asynchronous input, and its chain goes on to the second stage
    firsts = [comp for port in env.get("ASYNC_INPUTS", "").split()
              for comp, pin in netlist.loads(netlist.net_of.get(("PIN", port)), lambda comp, pin: is_scan(comp) and pin == "D")]
    wrong = []
    for first in firsts:
        seconds = {comp for comp, _ in netlist.loads(netlist.net_of.get((first, "QN")), lambda comp, pin: is_scan(comp) and pin == "D")}
        members = next((members for members in chains.values() if first in members), [])
        after = members[members.index(first) + 1] if first in members[:-1] else None
        if after not in seconds:
            wrong.append(first)
    check.judge(len(firsts) == len(env.get("ASYNC_INPUTS", "").split()) and not wrong,
                "%d synchronizers for %s, %d not stitched from first stage into second %s"
                % (len(firsts), env.get("ASYNC_INPUTS", "") or "no asynchronous input", len(wrong), " ".join(wrong)))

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
