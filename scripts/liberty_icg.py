#!/usr/bin/env python3
"""Clock gate views for the flow

Write run-time copies of the kit's sequential Liberty views with the condition taken off the clock
gates' arcs. OpenSTA passes no rising edge through an ICG whose SE is held at 1 when its arc carries
the condition (ENA) + (!ENA * SE), so in the shift mode every gated register went untimed.

    liberty_icg.py OUTPUT_DIR LIBERTY...
    liberty_icg.py --selftest
"""
import gzip
import os
import re
import sys
import tempfile

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_condition(text, name):
    # Take the condition off each clock gate's clock-to-output arc, keeping the line count
    lines = text.split("\n")
    count = 0
    group = ""
    timing_type = ""
    for index, line in enumerate(lines):
        opener = re.match(r"\s*(\w+)\s*\(.*\)\s*\{", line)
        if opener:
            group = opener.group(1)
            timing_type = ""
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind:
            timing_type = kind.group(1)
        if line.strip() == CONDITION and group == "timing" and timing_type.startswith("combinational"):
            lines[index] = line[: len(line) - len(line.lstrip())]
            count += 1
    if count == 0:
        raise ValueError(f"{name}: no clock gate arc with the condition {CONDITION}")
    return "\n".join(lines), count


def write_views(output_dir, paths):
    if not paths:
        raise ValueError("no Liberty views given")
    os.makedirs(output_dir, exist_ok=True)
    for path in paths:
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        text, count = strip_condition(read_text(path), name)
        target = os.path.join(output_dir, name)
        # Keep a view that is already written, since the flow rebuilds what is older than its inputs
        if os.path.exists(target) and read_text(target) == text:
            print(f"Clock gate views: {name}, {count} arcs without the condition, unchanged")
            continue
        with open(target + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(target + ".tmp", target)
        print(f"Clock gate views: {name}, {count} arcs without the condition")


def selftest():
    # Check that a view with the condition passes and one without it fails
    good = ('cell (ICGx1) {\n  timing () {\n    timing_type : combinational_fall;\n    ' + CONDITION
            + '\n  }\n  internal_power () {\n    ' + CONDITION + '\n  }\n}\n')
    text, count = strip_condition(good, "good")
    assert count == 1 and text.count(CONDITION) == 1 and text.count("\n") == good.count("\n")
    try:
        strip_condition("cell (DFF) {\n}\n", "bad")
    except ValueError as error:
        print(f"Clock gate views self-test: a view without the condition fails ({error})")
    else:
        raise AssertionError("a view without the condition passed")
    with tempfile.TemporaryDirectory() as folder:
        try:
            write_views(folder, [])
        except ValueError:
            print("Clock gate views self-test: an empty list fails")
        else:
            raise AssertionError("an empty list passed")
    print("Clock gate views self-test: pass")


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        selftest()
    elif len(sys.argv) >= 2:
        try:
            write_views(sys.argv[1], sys.argv[2:])
        except (OSError, ValueError) as error:
            sys.exit(f"Clock gate views: {error}")
    else:
        sys.exit(__doc__)
