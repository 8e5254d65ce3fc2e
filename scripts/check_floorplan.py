#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition."""

import argparse
import fnmatch
import glob
import os
import re
import shutil
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
OUTLINE_OFFSET = 0.024
OUTLINE_PITCH = 0.096

# Orientation names of DEF against those of OpenDB
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# Orientations whose pin edge (the macro's left edge in R0) ends up facing east
PINS_EAST = {"MY", "R180"}

# Pin sides by prefix, as (patterns, side, part of the edge): the part is the half nearest
# "low" or "high" coordinates along the edge, or "all"
LANE_PINS = [
    (["req_*", "ret_*"], "east", "all"),
    (["var_*", "step_*", "res_*", "cfg_*", "rst_n", "scan_*"], "south", "all"),
]
SURFACE_PINS = [
    (["lane0_*"], "west", "high"),
    (["lane2_*"], "west", "low"),
    (["lane1_*"], "east", "high"),
    (["lane3_*"], "east", "low"),
    (["cfg_*", "rst_n", "scan_*"], "south", "all"),
]

# Macro targets: instance pattern, orientation, and the core edges it must be flush with
LANE_MACROS = [("u_state*", "MY", ["west", "north"])]
SURFACE_MACROS = [
    ("u_bank0*", "MY", ["north", "west"]),
    ("u_bank1*", "R0", ["north"]),
    ("u_bank2*", "MY", ["north"]),
    ("u_bank3*", "R0", ["north", "east"]),
    ("u_bank4*", "R180", ["south", "west"]),
    ("u_bank5*", "MX", ["south"]),
    ("u_bank6*", "R180", ["south"]),
    ("u_bank7*", "MX", ["south", "east"]),
]

LEVELS = {
    "mcs_lane": {"pins": LANE_PINS, "macros": LANE_MACROS, "utilization": (50.0, 66.0)},
    "mcs_surface": {"pins": SURFACE_PINS, "macros": SURFACE_MACROS, "utilization": (48.0, 64.0)},
}

# Least free width in front of a macro's pin edge, in um
CHANNEL_MIN = 5.0


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"  {'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def read_settings(level):
    settings = {}
    for path in (os.path.join(PROJECT, "flow", "common.mk"), os.path.join(PROJECT, "flow", level, "config.mk")):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    for key, value in settings.items():
        settings[key] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_cell_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM_LEF, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"pins": {}, "components": [], "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / design["dbu"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) * scale for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        design["rows"].append((int(row.group(1)) * scale, int(row.group(2)) * scale, int(row.group(4))))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for record in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            design["components"].append({
                "name": match.group(1).replace("\\", ""), "master": match.group(2), "status": match.group(3),
                "x": int(match.group(4)) * scale, "y": int(match.group(5)) * scale,
                "orient": DEF_ORIENT[match.group(6)]})
        elif record.strip().startswith("-"):
            name = record.split()[1]
            design["components"].append({"name": name, "master": record.split()[2], "status": "UNPLACED",
                                         "x": 0.0, "y": 0.0, "orient": "R0"})
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for record in pins.split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pin = {"layer": layer.group(1) if layer else None, "x": None, "y": None, "box": None,
               "supply": "+ SPECIAL" in record}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            rect = [int(value) for value in layer.groups()[1:]]
            pin["x"], pin["y"] = x * scale, y * scale
            pin["box"] = ((x + rect[0]) * scale, (y + rect[1]) * scale, (x + rect[2]) * scale, (y + rect[3]) * scale)
        design["pins"][name.group(1).replace("\\", "")] = pin
    return design


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-6 and round(steps) >= 0


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_level(level, def_path, settings, report):
    targets = LEVELS[level]
    sizes = read_cell_sizes()
    design = read_def(def_path)
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]

    print(f"Outline of {level}", flush=True)
    report.check("die matches DIE_AREA", all(abs(a - b) < 1e-6 for a, b in zip(die, die_setting)),
                 f"{width:.3f} x {height:.3f} um")
    for name, value in (("width", width), ("height", height)):
        report.check(f"{name} is 0.024 + 0.096n um", on_grid(value, OUTLINE_OFFSET, OUTLINE_PITCH), f"{value:.3f} um")
    report.check("width is whole sites", on_grid(width, 0.0, SITE_WIDTH), f"{width / SITE_WIDTH:.2f} sites")
    rows = height / ROW_HEIGHT
    report.check("height is an even number of rows", on_grid(height, 0.0, ROW_HEIGHT) and round(rows) % 2 == 0,
                 f"{rows:.2f} rows")
    core_rows = (core[3] - core[1]) / ROW_HEIGHT
    report.check("core is whole, even rows on the grid",
                 on_grid(core[1], 0.0, ROW_HEIGHT) and on_grid(core[3] - core[1], 0.0, ROW_HEIGHT)
                 and round(core_rows) % 2 == 0, f"core {core}, {core_rows:.2f} rows")

    print("Routing layers", flush=True)
    report.check("MAX_ROUTING_LAYER is M5", settings.get("MAX_ROUTING_LAYER") == "M5",
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    high = [name for name, pin in design["pins"].items() if pin["layer"] not in ("M4", "M5")]
    high += [name for name, pin in design["pins"].items() if pin["supply"] and pin["layer"] != "M5"]
    report.check("pins on M4 and M5 only", not high, f"{len(high)} others" + (f", first {high[0]}" if high else ""))

    print("Utilization", flush=True)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[component["master"]]
        if component["master"].startswith("fakeram"):
            macro_area += cell_width * cell_height
        else:
            cell_area += cell_width * cell_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high_limit = targets["utilization"]
    target = float(settings.get("TARGET_UTILIZATION", "0"))
    report.check("placed utilization in range", low <= utilization <= high_limit,
                 f"{utilization:.1f}% (range {low:.0f} to {high_limit:.0f}%, sized for {target:.0f}%)")

    print("Scan flops", flush=True)
    scan = sum(1 for component in design["components"] if component["master"].startswith("SDFH"))
    plain = [component["name"] for component in design["components"] if component["master"].startswith("DFF")]
    report.check("scan flops present", scan > 0, f"{scan} SDFH flops")
    report.check("no plain flops left", not plain, f"{len(plain)} DFF flops" + (f", first {plain[0]}" if plain else ""))

    print("Macros", flush=True)
    macros = [component for component in design["components"] if component["master"].startswith("fakeram")]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for pattern, orient, edges in targets["macros"]:
        found = [macro for macro in macros if fnmatch.fnmatch(macro["name"], pattern)]
        report.check(f"{pattern} present", len(found) == 1, f"{len(found)} instances")
        if len(found) != 1:
            continue
        macro = found[0]
        box = box_of(macro, sizes)
        report.check(f"{macro['name']} orientation", macro["orient"] == orient, f"{macro['orient']}, wanted {orient}")
        report.check(f"{macro['name']} fixed", macro["status"] in ("FIXED", "FIRM"), macro["status"])
        for edge in edges:
            distance = {"west": box[0] - core[0], "east": core[2] - box[2],
                        "south": box[1] - core[1], "north": core[3] - box[3]}[edge]
            # Allow less than one M4 pitch, by which the origin is rounded onto the tracks
            report.check(f"{macro['name']} flush with the {edge} core edge", -1e-6 < distance < 0.048, f"{distance:.3f} um away")
        pin_east = macro["orient"] in PINS_EAST
        front = (box[2], box[1], core[2], box[3]) if pin_east else (core[0], box[1], box[0], box[3])
        free = front[2] - front[0]
        for other in macros:
            if other is macro:
                continue
            other_box = box_of(other, sizes)
            if other_box[1] < front[3] and front[1] < other_box[3]:
                if pin_east and other_box[0] >= box[2]:
                    free = min(free, other_box[0] - box[2])
                if not pin_east and other_box[2] <= box[0]:
                    free = min(free, box[0] - other_box[2])
        report.check(f"{macro['name']} pin edge faces a channel", free >= CHANNEL_MIN,
                     f"{free:.2f} um free to the {'east' if pin_east else 'west'}")
    intruders = []
    for macro in macros:
        box = box_of(macro, sizes)
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for component in design["components"]:
            if component["master"].startswith("fakeram") or component["master"] not in sizes:
                continue
            cell = box_of(component, sizes)
            if cell[0] < keep_out[2] - 1e-6 and keep_out[0] < cell[2] - 1e-6 and \
               cell[1] < keep_out[3] - 1e-6 and keep_out[1] < cell[3] - 1e-6:
                intruders.append(component["name"])
    report.check(f"macro keep-outs of {halo_x} x {halo_y} um clear", not intruders,
                 f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))

    print("Pins", flush=True)
    clock = design["pins"].get("clk")
    report.check("clk at the center on M5",
                 clock is not None and clock["layer"] == "M5" and abs(clock["x"] - width / 2) < 1e-6
                 and abs(clock["y"] - height / 2) < 1e-6,
                 f"{clock['layer']} at ({clock['x']:.3f}, {clock['y']:.3f})" if clock else "missing")
    off_track = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        coordinate = pin["x"] if pin["layer"] == "M5" else pin["y"]
        if coordinate is None or not on_grid(coordinate, TRACK_OFFSET, TRACK_PITCH):
            off_track.append(name)
    report.check("pins on the M4 and M5 tracks (0.012 + 0.048n um)", not off_track,
                 f"{len(off_track)} off" + (f", first {off_track[0]}" if off_track else ""))
    for patterns, side, part in targets["pins"]:
        names = [name for name in design["pins"] if name != "clk" and
                 any(fnmatch.fnmatch(name.split("[")[0], pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            pin = design["pins"][name]
            if pin["box"] is None:
                wrong.append(name)
                continue
            box = pin["box"]
            actual = {abs(box[0] - die[0]) < 1e-6: "west", abs(box[2] - die[2]) < 1e-6: "east",
                      abs(box[1] - die[1]) < 1e-6: "south", abs(box[3] - die[3]) < 1e-6: "north"}.get(True)
            along = pin["y"] if side in ("west", "east") else pin["x"]
            middle = (height if side in ("west", "east") else width) / 2
            in_part = part == "all" or (part == "low" and along <= middle) or (part == "high" and along >= middle)
            if actual != side or not in_part:
                wrong.append(name)
        report.check(f"{' '.join(patterns)} on the {side} edge" + ("" if part == "all" else f", {part} half"),
                     names and not wrong,
                     f"{len(names)} pins, {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def run(level, def_path, settings):
    report = Report()
    check_level(level, def_path, settings, report)
    print(f"{level}: {report.failures} checks failed", flush=True)
    return report.failures


def selftest(level, def_path, settings):
    print(f"Self-test on {level}: the placed design must pass", flush=True)
    if run(level, def_path, settings):
        print("Self-test failed: the placed design does not pass")
        return 1
    scratch = tempfile.mkdtemp()
    try:
        moved = os.path.join(scratch, "moved_pin.def")
        with open(def_path) as handle:
            text = handle.read()
        # Move the first configuration pin from the south edge to the north edge
        die_top = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
        pattern = re.compile(r"(-\s+cfg_\S+\s+\+\s+NET[^;]*?\+\s+PLACED\s+\(\s*-?\d+\s+)(-?\d+)(\s*\)\s+)N")
        text, count = pattern.subn(lambda m: m.group(1) + str(die_top - int(m.group(2))) + m.group(3) + "S", text, count=1)
        with open(moved, "w") as handle:
            handle.write(text)
        print(f"Self-test: a copy with {count} south pin moved to the north edge must fail", flush=True)
        moved_fails = count == 1 and run(level, moved, settings) > 0

        print("Self-test: MAX_ROUTING_LAYER = M6 must fail", flush=True)
        changed = dict(settings, MAX_ROUTING_LAYER="M6")
        setting_fails = run(level, def_path, changed) > 0
    finally:
        shutil.rmtree(scratch)
    ok = moved_fails and setting_fails
    print(f"Self-test {'passed' if ok else 'failed'}: moved pin {'caught' if moved_fails else 'missed'}, "
          f"changed setting {'caught' if setting_fails else 'missed'}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/placed.def)")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs fail")
    args = parser.parse_args()
    def_path = args.def_path or os.path.join(PROJECT, "build", args.level, "placed.def")
    settings = read_settings(args.level)
    if args.selftest:
        return selftest(args.level, def_path, settings)
    return 1 if run(args.level, def_path, settings) else 0


if __name__ == "__main__":
    sys.exit(main())
