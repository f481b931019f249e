#!/usr/bin/env python3
"""Write a macro's Liberty without its own power.

The requirements give each macro shape an estimated power for IR analysis,
and the sign-off adds that figure to whatever the Liberty states.  The kit's
fake macros carry placeholder internal and leakage power, so they are taken
out here and the estimate stands alone.  Timing arcs are copied unchanged.
"""

import re
import sys


def strip_power(text):
    out = []
    depth_skip = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if depth_skip:
            depth_skip += line.count("{") - line.count("}")
            continue
        if re.match(r"(internal_power|leakage_power)\s*\(\s*\)\s*\{", stripped):
            depth_skip = line.count("{") - line.count("}")
            continue
        if re.match(r"cell_leakage_power\s*:", stripped):
            continue
        out.append(line)
    if depth_skip:
        raise SystemExit("unbalanced group at end of file")
    return "".join(out)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_views.py KIT_LIB OUT_LIB")
    with open(sys.argv[1]) as source:
        text = source.read()
    result = strip_power(text)
    if re.search(r"^\s*(internal_power|leakage_power|cell_leakage_power)\b", result, re.M):
        raise SystemExit(f"{sys.argv[1]}: power left after stripping")
    if not re.search(r"^\s*timing\s*\(", result, re.M):
        raise SystemExit(f"{sys.argv[1]}: no timing arcs found")
    with open(sys.argv[2], "w") as target:
        target.write("/* written by flow/macro_views.py without internal and leakage power */\n")
        target.write(result)


if __name__ == "__main__":
    main()
