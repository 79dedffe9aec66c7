#!/usr/bin/env python3
"""Timing before and after a change in metal, from sign-off reports.

Usage: timing_table.py BASE_REPORT CHANGE_REPORT [CHANGE_REPORT ...]

Each argument is a level's report.json of the sign-off command. For every
mode and corner the table gives the worst slack of the setup kind (setup,
recovery, output setup) and of the hold kind (hold, removal, output hold),
as the report's slack check states them, for the base and each change.
It stops on a report without a slack check, an item it cannot read, or a
mode and corner that one report has and another lacks.
"""
import json
import re
import sys

SETUP = ("setup", "recovery", "output_setup")
HOLD = ("hold", "removal", "output_hold")
CORNERS = ("slow", "typ", "fast")


def fail(text):
    sys.stderr.write("timing_table: %s\n" % text)
    sys.exit(1)


def worst(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail("%s: %s" % (path, error))
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        fail("%s: no slack check" % path)
    table = {}
    for item in slack["items"]:
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            fail("%s: item %r unread" % (path, item.get("name")))
        kind, mode, corner = parts
        if kind not in SETUP + HOLD:
            continue
        match = re.match(r"(-?[0-9.eE+-]+) ns", item.get("text", ""))
        if not match:
            fail("%s: %s has no slack: %r" % (path, item["name"], item.get("text")))
        corner = corner.split("_")[0]
        if corner not in CORNERS:
            fail("%s: corner %s unknown" % (path, corner))
        key = (mode, corner, "setup" if kind in SETUP else "hold")
        value = float(match.group(1))
        table[key] = min(value, table.get(key, value))
    return report.get("name", path), report.get("verdict"), table


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip().splitlines()[2])
    reports = [worst(path) for path in sys.argv[1:]]
    keys = set(reports[0][2])
    for name, _, table in reports[1:]:
        if set(table) != keys:
            fail("%s has other modes or corners than the base" % name)
    modes = sorted({key[0] for key in keys}, key=lambda m: (m != "func", m))
    heads = ["Mode", "Corner", "Check"] + ["base"] + ["change %d" % n for n in range(1, len(reports))]
    rows = []
    for mode in modes:
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                key = (mode, corner, check)
                if key not in keys:
                    fail("no %s %s at %s" % (mode, check, corner))
                rows.append([mode, corner, check] + ["%+.3f" % r[2][key] for r in reports])
    widths = [max(len(str(x)) for x in col) for col in zip(heads, *rows)]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip())
    print(line)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(line)


if __name__ == "__main__":
    main()
