"""Line, branch and toggle coverage of the RTL from a merged Verilator coverage file."""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

# Verilator files the arms of case statements and else-if chains as line points
DECISION_LINE_POINTS = {"case", "elsif", "if", "else"}


def read_points(path):
    points = []
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(path, encoding="latin-1") as handle:
        for text in handle:
            match = pattern.match(text.rstrip("\n"))
            if not match:
                continue
            fields = {}
            for item in match.group(1).split("\x01")[1:]:
                key, _, value = item.partition("\x02")
                fields[key] = value
            fields["count"] = int(match.group(2))
            points.append(fields)
    return points


def expand_lines(spec):
    lines = set()
    for part in filter(None, spec.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def merge(points, include, exclude):
    """Merge the points of every instance and parameter set by source position."""
    lines = collections.defaultdict(dict)
    arms = collections.defaultdict(dict)
    toggles = collections.defaultdict(dict)
    for point in points:
        name = point.get("f", "")
        if not fnmatch.fnmatch(name, include) or any(fnmatch.fnmatch(name, pattern) for pattern in exclude):
            continue
        kind = point.get("t", "")
        comment = point.get("o", "")
        hit = point["count"] > 0
        if kind in ("line", "branch"):
            for line in expand_lines(point.get("S", "")):
                lines[name][line] = lines[name].get(line, False) or hit
        if kind == "branch" or (kind == "line" and comment in DECISION_LINE_POINTS):
            key = (int(point["l"]), int(point.get("n", 0)), comment)
            arms[name][key] = arms[name].get(key, False) or hit
        if kind == "toggle":
            key = (int(point["l"]), comment)
            toggles[name][key] = toggles[name].get(key, False) or hit
    return lines, arms, toggles


def read_explained(path):
    """Map each reviewed item to the reason above it."""
    explained = {}
    reason = []
    reading_reason = False
    with open(path, encoding="utf-8") as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text.startswith("#"):
                if not reading_reason:
                    reason = []
                reason.append(text.lstrip("# ").strip())
                reading_reason = True
            elif text.strip():
                explained[text.strip()] = " ".join(reason)
                reading_reason = False
            else:
                reading_reason = False
    return explained


SOURCE_TEXT = {}


def source_line(root, name, line):
    if name not in SOURCE_TEXT:
        try:
            with open(os.path.join(root, name), encoding="utf-8") as handle:
                SOURCE_TEXT[name] = handle.read().split("\n")
        except OSError:
            SOURCE_TEXT[name] = []
    text = SOURCE_TEXT[name]
    return text[line - 1].strip() if 0 < line <= len(text) else ""


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def cell(hit, total):
    return f"{hit}/{total} {percent(hit, total):.1f}%" if total else "no points"


def write_table(rows, out):
    headers = ["File", "Lines", "Branches", "Toggle points"]
    body = [[name] + [cell(counts[i], counts[i + 1]) for i in (0, 2, 4)] for name, counts in rows]
    widths = [max(len(row[i]) for row in [headers] + body) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule, file=out)
    print("  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), file=out)
    print(rule, file=out)
    for cells in body:
        print("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip(), file=out)
    print(rule, file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage file from verilator_coverage --write")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--include", default="rtl/*.v", help="files to measure")
    parser.add_argument("--exclude", action="append", default=["rtl/macros/*"], help="files to leave out")
    parser.add_argument("--target", type=float, default=90.0, help="least line and branch percentage")
    parser.add_argument("--explained", help="reviewed uncovered items with their reasons")
    parser.add_argument("--table", help="write the table here as reStructuredText")
    parser.add_argument("--uncovered", help="write the uncovered lines and branches here")
    parser.add_argument("--toggles", help="write the signals with untoggled bits here")
    args = parser.parse_args()

    # Read and merge the points
    if not os.path.isfile(args.data):
        print(f"COVERAGE FAIL: no coverage file {args.data}")
        return 1
    lines, arms, toggles = merge(read_points(args.data), args.include, args.exclude)
    sources = [os.path.relpath(path, args.root) for path in glob.glob(os.path.join(args.root, args.include))]
    files = sorted(set(lines) | set(arms) | set(toggles) | set(sources))
    if not lines:
        print(f"COVERAGE FAIL: no line points for {args.include} in {args.data}")
        return 1

    # Count each file and the total
    rows = []
    total = [0] * 6
    for name in files:
        counts = [sum(lines[name].values()), len(lines[name]), sum(arms[name].values()), len(arms[name]),
                  sum(toggles[name].values()), len(toggles[name])]
        total = [a + b for a, b in zip(total, counts)]
        rows.append((os.path.basename(name), counts))
    rows.append(("total", total))
    write_table(rows, sys.stdout)
    if args.table:
        with open(args.table, "w", encoding="utf-8") as handle:
            write_table(rows, handle)

    # List the lines and branch arms that no run reached
    items = []
    for name in files:
        for line in sorted(line for line, hit in lines[name].items() if not hit):
            items.append((name, line, "line"))
        for line, _, comment in sorted(key for key, hit in arms[name].items() if not hit):
            items.append((name, line, f"branch {comment}"))
    explained = read_explained(args.explained) if args.explained else {}
    groups = collections.defaultdict(list)
    listing = []
    for name, line, kind in items:
        text = source_line(args.root, name, line)
        entry = f"{name}:{line}: {kind}: {text}"
        groups[explained.get(f"{name}: {kind}: {text}", "UNEXPLAINED")].append(entry)
        listing.append(entry)
    unexplained = len(groups.get("UNEXPLAINED", []))
    print(f"{len(items)} uncovered lines and branch arms, {len(items) - unexplained} explained")
    for reason, entries in sorted(groups.items(), key=lambda group: group[0] == "UNEXPLAINED"):
        print(f"  {reason}")
        for entry in entries:
            print(f"    {entry}")
    if args.uncovered:
        with open(args.uncovered, "w", encoding="utf-8") as handle:
            handle.write("".join(entry + "\n" for entry in listing))

    # List the signals with untoggled bits
    signals = collections.defaultdict(lambda: [0, 0])
    for name in files:
        for (_, comment), hit in toggles[name].items():
            signal = (name, re.sub(r"(\[\d+\])?:.*$", "", comment))
            signals[signal][1] += 1
            signals[signal][0] += 0 if hit else 1
    untoggled = sorted((key, value) for key, value in signals.items() if value[0])
    print(f"{len(untoggled)} of {len(signals)} signals have untoggled bits")
    if args.toggles:
        with open(args.toggles, "w", encoding="utf-8") as handle:
            for (name, signal), (missing, points) in untoggled:
                handle.write(f"{name}: {signal}: {missing} of {points} toggle points missing\n")

    # Hold the totals to the target
    line_percent = percent(total[0], total[1])
    branch_percent = percent(total[2], total[3])
    verdict = "PASS"
    if line_percent < args.target or branch_percent < args.target or (args.explained and unexplained):
        verdict = "FAIL"
    print(f"COVERAGE {verdict}: lines {line_percent:.1f}%, branches {branch_percent:.1f}%, "
          f"target {args.target:.0f}%, {unexplained} uncovered items unexplained")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
