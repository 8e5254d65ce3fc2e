#!/usr/bin/env python3
"""Area, threshold and clock figures of a level."""

import argparse
import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("mcs_lane", "mcs_surface", "lobelia_mcs")
STAGES = ("3_place", "4_cts", "5_route", "6_final")

# Limits at every level, in percent
SLVT_LIMIT = 32.0
HOLD_LIMIT = 10.0

# The resizer's hold repair names its buffers hold<N>
HOLD_NAME = re.compile(r"hold\d+")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
FILL_PREFIXES = ("FILLER", "DECAP")
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
GATE_PREFIXES = ("ICG",)


class CheckError(Exception):
    pass


def log(text=""):
    print(text, flush=True)


def master_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(FILL_PREFIXES):
        return "fill"
    if master.getType() in PHYSICAL_TYPES or name.startswith("TAPCELL"):
        return "physical"
    return "logic"


def threshold(name):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    return match.group(1) if match else None


def clipped_area(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(width, 0) * max(height, 0)


def clock_cells(block):
    """Buffers, inverters and gates that drive clock pins, found by walking back from every clock pin."""
    clock_nets = set()
    cells = {}
    pending = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(FLOP_PREFIXES + GATE_PREFIXES) or master.isBlock():
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "clk"):
                    if iterm.getNet() is not None and iterm.isInputSignal():
                        pending.append(iterm.getNet())
    while pending:
        net = pending.pop()
        if net.getId() in clock_nets:
            continue
        clock_nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                pin = "A"
            elif name.startswith(GATE_PREFIXES):
                pin = "CLK"
            else:
                continue
            cells[inst.getId()] = inst
            source = inst.findITerm(pin)
            if source is not None and source.getNet() is not None:
                pending.append(source.getNet())
    # Add the dummy loads that the tree builder hangs on clock nets
    for net in block.getNets():
        if net.getId() not in clock_nets:
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if iterm.isInputSignal() and name.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                cells.setdefault(inst.getId(), inst)
    return cells.values()


def dummy_load(inst):
    output = inst.findITerm("Y")
    return output is not None and (output.getNet() is None or len(output.getNet().getITerms()) == 1)


def measure(block):
    to_um2 = 1.0 / block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() * to_um2
    figures = {"core_area_um2": core_area}
    counts = {"logic": 0, "physical": 0, "fill": 0, "macro": 0}
    areas = {"logic": 0.0, "physical": 0.0, "fill": 0.0, "macro": 0.0}
    thresholds = {"L": 0, "R": 0, "SL": 0, None: 0}
    holds = 0
    hold_area = 0.0
    flops = 0
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master_kind(master)
        counts[kind] += 1
        if kind == "macro":
            areas[kind] += clipped_area(inst.getBBox(), core) * to_um2
            continue
        area = master.getWidth() * master.getHeight() * to_um2
        areas[kind] += area
        if kind != "logic":
            continue
        name = master.getName()
        thresholds[threshold(name)] += 1
        if HOLD_NAME.fullmatch(inst.getName()):
            holds += 1
            hold_area += area
        if name.startswith(FLOP_PREFIXES):
            flops += 1
            scan_flops += name.startswith("SDF")
    cell_area = areas["logic"] + areas["physical"]
    clocks = list(clock_cells(block))
    figures.update({
        "macro_count": counts["macro"],
        "macro_area_um2": areas["macro"],
        "cell_area_um2": cell_area,
        "logic_area_um2": areas["logic"],
        "physical_cells": counts["physical"],
        "fill_cells": counts["fill"],
        "utilization_pct": 100.0 * cell_area / (core_area - areas["macro"]),
        "utilization_with_macros_pct": 100.0 * (cell_area + areas["macro"]) / core_area,
        "cell_count": counts["logic"],
        "lvt_cells": thresholds["L"],
        "rvt_cells": thresholds["R"],
        "slvt_cells": thresholds["SL"],
        "slvt_share_pct": 100.0 * thresholds["SL"] / max(counts["logic"], 1),
        "hold_buffers": holds,
        "hold_buffer_area_um2": hold_area,
        "hold_share_pct": 100.0 * hold_area / max(cell_area, 1e-9),
        "flops": flops,
        "scan_flops": scan_flops,
        "clock_buffers": sum(1 for inst in clocks if not inst.getMaster().getName().startswith(GATE_PREFIXES)),
        "clock_dummy_loads": sum(1 for inst in clocks if dummy_load(inst)),
        "clock_gates": sum(1 for inst in clocks if inst.getMaster().getName().startswith(GATE_PREFIXES)),
    })
    return figures


LABELS = [
    ("core_area_um2", "Core area", "{:.1f} um2"),
    ("macro_area_um2", "Macro area in the core", "{:.1f} um2"),
    ("cell_area_um2", "Standard-cell area", "{:.1f} um2"),
    ("utilization_pct", "Utilization without macros", "{:.1f}%"),
    ("utilization_with_macros_pct", "Utilization with macros", "{:.1f}%"),
    ("cell_count", "Cells", "{:d}"),
    ("physical_cells", "Tap and end cells", "{:d}"),
    ("slvt_cells", "SLVT cells", "{:d}"),
    ("slvt_share_pct", "SLVT share of cells", "{:.1f}%"),
    ("hold_buffers", "Hold buffers", "{:d}"),
    ("hold_buffer_area_um2", "Hold-buffer area", "{:.1f} um2"),
    ("hold_share_pct", "Hold-buffer share of cell area", "{:.2f}%"),
    ("flops", "Flops", "{:d}"),
    ("scan_flops", "Scan flops", "{:d}"),
    ("clock_buffers", "Clock buffers and inverters", "{:d}"),
    ("clock_dummy_loads", "of which dummy loads", "{:d}"),
    ("clock_gates", "Clock gates", "{:d}"),
]


def limits_of(args):
    return [
        ("slvt_share_pct", "at most", args.slvt_limit, lambda value, limit: value <= limit),
        ("hold_share_pct", "under", args.hold_limit, lambda value, limit: value < limit),
    ]


def judge(figures, limits):
    results = []
    for key, words, limit, passes in limits:
        ok = passes(figures[key], limit)
        results.append({"figure": key, "limit_pct": limit, "rule": words, "pass": ok})
        log(f"  {'PASS' if ok else 'FAIL'}  {key} = {figures[key]:.2f}%, {words} {limit:.1f}%")
    if figures["cell_count"] == 0:
        results.append({"figure": "cell_count", "rule": "more than 0", "pass": False})
        log("  FAIL  the database holds no cells")
    return results


def log_hold_counts(folder, database):
    """Read each hold repair's buffer count and final area growth from the logs up to the database's stage."""
    counts = {}
    if not folder or not os.path.isdir(folder):
        return counts
    last = os.path.basename(database)[:1]
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log") or not name[:1].isdigit() or name[:1] > last:
            continue
        with open(os.path.join(folder, name), errors="replace") as handle:
            text = handle.read()
        buffers = [int(value) for value in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)]
        growth = [float(value) for value in re.findall(
            r"RSZ-0046\] Found \d+ endpoints with hold violations.*?^\s*final\s*\|[^|]*\|[^|]*\|[^|]*\|\s*([+-][\d.]+)%",
            text, re.S | re.M)]
        if buffers:
            counts[name] = {"buffers": sum(buffers), "area_growth_pct": sum(growth)}
    return counts


def read_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"database {path} not found")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{path} holds no block")
    # Keep the tech and design alive with the block, or the database is freed under it
    return block, (tech, design)


def report(level, path, block, args, folder, logs):
    log(f"Figures of {level} from {path}")
    started = time.time()
    figures = measure(block)
    for key, label, form in LABELS:
        log(f"  {label}: {form.format(figures[key])}")
    from_logs = log_hold_counts(logs, path)
    for name, count in from_logs.items():
        log(f"  Hold repair in {name}: {count['buffers']} buffers reported, "
            f"{count['area_growth_pct']:+.1f}% area in its final row")
    log(f"Limits ({time.time() - started:.0f} s to measure)")
    results = judge(figures, limits_of(args))
    failures = sum(not result["pass"] for result in results)
    if folder:
        os.makedirs(folder, exist_ok=True)
        record = {"level": level, "database": path,
                  "database_time": time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path))),
                  "figures": figures, "hold_buffers_in_logs": from_logs, "limits": results, "failures": failures}
        with open(os.path.join(folder, "figures.json"), "w") as handle:
            json.dump(record, handle, indent=2)
        width = max(len(label) for _, label, _ in LABELS)
        lines = [f"{level} figures from {path}", f"database written {record['database_time']}", ""]
        lines += [f"{label:<{width}}  {form.format(figures[key])}" for key, label, form in LABELS]
        lines.append("")
        lines += [f"{'PASS' if result['pass'] else 'FAIL'}  {result['figure']} {result['rule']} "
                  f"{result.get('limit_pct', 0):.1f}%" for result in results]
        with open(os.path.join(folder, "figures.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log(f"Wrote {folder}/figures.json and figures.txt")
    log(f"{level}: {failures} limits missed")
    return failures


def level_database(build, level):
    """Take the last stage's database, passing over one left older than the stage before it."""
    base = os.path.join(build, level, "results", "asap7", level, "base")
    chosen = None
    for stage in STAGES:
        path = os.path.join(base, stage + ".odb")
        if not os.path.isfile(path):
            continue
        if chosen and os.path.getmtime(path) < os.path.getmtime(chosen):
            log(f"Passing over {path}, older than {os.path.basename(chosen)}")
            continue
        chosen = path
    if chosen is None:
        raise CheckError(f"{level} has no database in {base}")
    return chosen


# Self-test

def make_slvt(block, share):
    """Swap logic cells to their SLVT twins until the share passes the given percent."""
    db = block.getDataBase()
    cells = [inst for inst in block.getInsts() if master_kind(inst.getMaster()) == "logic"]
    wanted = int(len(cells) * share / 100.0) + 1
    have = sum(1 for inst in cells if threshold(inst.getMaster().getName()) == "SL")
    for inst in cells:
        if have >= wanted:
            break
        name = inst.getMaster().getName()
        if threshold(name) in ("L", "R"):
            twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
            if twin is not None and inst.swapMaster(twin):
                have += 1
    return have


def add_holds(block, share):
    """Add unconnected hold buffers until their area passes the given share of cell area."""
    db = block.getDataBase()
    master = db.findMaster("BUFx2_ASAP7_75t_R")
    figures = measure(block)
    area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    needed = int((share / 100.0 * figures["cell_area_um2"] - figures["hold_buffer_area_um2"])
                 / (area * (1 - share / 100.0))) + 1
    for index in range(max(needed, 0)):
        odb.dbInst_create(block, master, f"hold{900000000 + index}")
    return max(needed, 0)


def selftest(level, path, args, logs):
    outcome = {}
    block, keep = read_block(path)

    log(f"Self-test on {level}: relaxed limits must pass")
    relaxed = argparse.Namespace(slvt_limit=100.0, hold_limit=100.01)
    outcome["relaxed limits pass"] = report(level, path, block, relaxed, None, logs) == 0

    measured = measure(block)
    tight = argparse.Namespace(slvt_limit=max(measured["slvt_share_pct"] - 1.0, 0.0),
                               hold_limit=max(measured["hold_share_pct"] * 0.5, 0.0))
    log(f"Self-test: limits tightened to {tight.slvt_limit:.1f}% SLVT and {tight.hold_limit:.2f}% hold must fail")
    outcome["tightened limits fail"] = report(level, path, block, tight, None, logs) == len(limits_of(tight))

    added = add_holds(block, args.hold_limit + 2.0)
    swapped = make_slvt(block, args.slvt_limit + 5.0)
    log(f"Self-test: {swapped} SLVT cells and {added} more hold buffers, in memory only, must miss both limits")
    outcome["made-up database fails"] = report(level, path, block, args, None, logs) == len(limits_of(args))

    log("Self-test: a missing database must fail")
    try:
        read_block(path + ".missing")
        outcome["missing database fails"] = False
    except CheckError as error:
        log(f"  FAIL  {error}")
        outcome["missing database fails"] = True

    log("Self-test results")
    for name, ok in outcome.items():
        log(f"  {'PASS' if ok else 'FAIL'}  {name}")
    del keep
    return sum(not ok for ok in outcome.values())


def main():
    parser = argparse.ArgumentParser(description="Report a level's area, threshold and clock figures")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--build", default=os.path.join(PROJECT, "build"), help="build folder (default build)")
    parser.add_argument("--odb", help="database (default the level's latest of 3_place, 4_cts, 5_route, 6_final)")
    parser.add_argument("--out", help="output folder (default BUILD/figures/LEVEL)")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="largest SLVT share of cells, percent")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT, help="hold-buffer share of cell area, percent")
    parser.add_argument("--selftest", action="store_true", help="show that missed limits fail")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    logs = os.path.join(build, args.level, "logs", "asap7", args.level, "base")
    try:
        path = os.path.abspath(args.odb) if args.odb else level_database(build, args.level)
        if args.selftest:
            failures = selftest(args.level, path, args, logs)
            log(f"Self-test {'passed' if failures == 0 else 'failed'}")
            return 1 if failures else 0
        block, keep = read_block(path)
        folder = args.out or os.path.join(build, "figures", args.level)
        return 1 if report(args.level, path, block, args, folder, logs) else 0
    except CheckError as error:
        log(f"  FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
