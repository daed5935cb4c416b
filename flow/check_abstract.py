#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = set()
    section = re.search(r"^PINS\b[^;]*;(.*?)^END PINS", text, re.S | re.M)
    for item in section.group(1).split(";"):
        words = item.split()
        if len(words) > 1 and words[0] == "-":
            pins.add(words[1].replace("\\", ""))
    return die, pins


def touches(box, edge, size, tolerance=0.001):
    width, height = size
    return {"bottom": abs(box[1]) < tolerance, "top": abs(box[3] - height) < tolerance,
            "left": abs(box[0]) < tolerance, "right": abs(box[2] - width) < tolerance}[edge]


def main():
    parser = argparse.ArgumentParser(description="Holds a level's LEF abstract to its layout and to the flow's pin "
                                                 "and supply settings; exits 1 on any miss.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the abstract was written from")
    args = parser.parse_args()
    env = os.environ
    failures = 0

    def judge(passed, text):
        nonlocal failures
        print(("pass  " if passed else "FAIL  ") + text)
        failures += not passed

    abstract = read_abstract(args.lef)
    if abstract is None:
        print("FAIL  no macro in %s" % args.lef)
        return 1
    die, layout_pins = read_def(args.def_file)

    # outline
    die_size = (die[2] - die[0], die[3] - die[1])
    judge(abstract["name"] == env["DESIGN_NAME"], "macro %s, design %s" % (abstract["name"], env["DESIGN_NAME"]))
    judge(all(abs(a - b) < 0.001 for a, b in zip(abstract["size"], die_size)),
          "size %.3f x %.3f um, die %.3f x %.3f um" % (*abstract["size"], *die_size))

    # signal pins: all of the layout's, on their edge and layers
    sides = [entry.split(":") for entry in env["PIN_SIDES"].split()]
    vertical = env["IO_PLACER_V"].split()
    horizontal = env["IO_PLACER_H"].split()
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(layout_pins - set(abstract["pins"]))
    judge(not missing, "%d signal pins, %d of the layout's missing %s" % (len(signals), len(missing), " ".join(missing[:5])))
    misplaced = []
    for name, pin in sorted(signals.items()):
        edge = next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
        layers = vertical if edge in ("bottom", "top") else horizontal
        if not pin["shapes"] or any(layer not in layers or not touches(box, edge, abstract["size"])
                                    for layer, box in pin["shapes"]):
            misplaced.append("%s (%s)" % (name, " ".join(sorted({layer for layer, _ in pin["shapes"]}))))
    judge(not misplaced, "signal pins off their edge or layers (%s, vertical %s, horizontal %s): %d %s"
          % (env["PIN_SIDES"], " ".join(vertical), " ".join(horizontal), len(misplaced), " ".join(misplaced[:5])))

    # supply pins
    # the supply pin layer must carry ports, and other layers only where the level allows them
    supply_layer = env["SUPPLY_PIN_LAYER"]
    allowed = set((env.get("SUPPLY_PORT_LAYERS") or supply_layer).split())
    for use in ("POWER", "GROUND"):
        pins = [pin for pin in abstract["pins"].values() if pin["use"] == use]
        found = sorted({layer for pin in pins for layer, _ in pin["shapes"]})
        judge(pins and supply_layer in found and set(found) <= allowed,
              "%s pins on %s, wanted on %s, allowed on %s" % (use.lower(), " ".join(found) or "none", supply_layer,
                                                             " ".join(sorted(allowed))))

    print("%d of the checks failed" % failures if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
