import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import outline, overlaps, read_lef  # noqa: E402,F401


class Unreadable(Exception):
    pass


def library():
    """Sizes and classes of every cell and macro in the LEFs that the make flow exports."""
    paths = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable("no LEF %s" % path)
    macros, sites, _ = read_lef(paths)
    return macros, sites


def read(path, macros, sites):
    """Die, rows and placed components of a DEF; every component must be placed and known to the LEFs."""
    if not Path(path).is_file():
        raise Unreadable("no DEF %s" % path)
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable("%s: no units, die area or components" % path)
    units = float(units.group(1))

    rows = []
    row_lines = re.findall(r"^ROW .*$", text, re.M)
    for line in row_lines:
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", line)
        if not row or row.group(1) not in sites:
            raise Unreadable("%s: unread row '%s'" % (path, line))
        site, x, y, count, step = row.groups()
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + (int(count) - 1) * int(step) / units + sites[site][0], y + sites[site][1]))

    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise Unreadable("%s: unread component '%s'" % (path, statement[:120]))
        name, master, _, x, y, orient = match.groups()
        if master not in macros:
            raise Unreadable("%s: %s is a %s, which no LEF holds" % (path, name, master))
        components.append({"name": name.replace("\\", ""), "master": master, "x": int(x) / units,
                           "y": int(y) / units, "orient": orient})
    if len(components) != int(section.group(1)):
        raise Unreadable("%s: %d components declared, %d read" % (path, int(section.group(1)), len(components)))

    return {"die": [int(value) / units for value in die.groups()], "rows": rows, "components": components}


def area(component, macros):
    width, height, _ = macros[component["master"]]
    return width * height


def run(check):
    """Runs a check that returns its report lines and its faults; exits 1 on a fault or on what it cannot read."""
    try:
        lines, faults = check()
    except (Unreadable, KeyError, OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1
    for line in lines:
        print(line)
    for fault in faults:
        print("FAIL  %s" % fault)
    return 1 if faults else 0
