#!/usr/bin/env python3
"""The clock entry of clk in every design description against the core clock's SDC."""
import argparse
import contextlib
import glob
import io
import json
import os
import re
import shutil
import sys
import tempfile


def core_period(sdc):
    with open(sdc) as handle:
        lines = [line.strip() for line in handle if re.match(r"\s*set\s+core_clock_ns\b", line)]
    if len(lines) != 1:
        raise ValueError(f"{len(lines)} definitions of core_clock_ns, one expected")
    match = re.fullmatch(r"set\s+core_clock_ns\s+([0-9.]+)", lines[0])
    if not match:
        raise ValueError(f"unparsed definition '{lines[0]}'")
    return float(match.group(1))


def design_problems(path, period):
    try:
        with open(path) as handle:
            clocks = [clock for clock in json.load(handle)["clocks"] if clock.get("port") == "clk"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return [f"unreadable ({type(error).__name__}: {error})"]
    if not clocks:
        return ["no clock entry for clk"]
    problems = []
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            value = clock.get(key)
            if type(value) not in (int, float) or value != period:
                problems.append(f"{key} {value}, not {period:g}")
    return problems


def check(sdc, designs):
    try:
        period = core_period(sdc)
    except (OSError, ValueError) as error:
        print(f"period-check: {sdc}: {error}")
        print("period-check FAIL")
        return False

    paths = sorted(glob.glob(os.path.join(designs, "*.json")))
    if not paths:
        print(f"period-check: no design description in {designs}")
        print("period-check FAIL")
        return False
    failures = 0
    for path in paths:
        problems = design_problems(path, period)
        if problems:
            failures += 1
            print(f"period-check: {path} FAIL: {'; '.join(problems)}")
        else:
            print(f"period-check: {path} clk period_ns and target_ns {period:g}")

    if failures:
        print(f"period-check FAIL: {failures} of {len(paths)} designs differ from core_clock_ns {period:g} of {sdc}")
        return False
    print(f"period-check PASS: {len(paths)} designs at core_clock_ns {period:g} of {sdc}")
    return True


def set_clk(source, target, period):
    os.makedirs(target)
    for path in glob.glob(os.path.join(source, "*.json")):
        with open(path) as handle:
            design = json.load(handle)
        for clock in design["clocks"]:
            if clock.get("port") == "clk":
                clock["period_ns"] = clock["target_ns"] = period
        with open(os.path.join(target, os.path.basename(path)), "w") as handle:
            json.dump(design, handle, indent=2)


def self_test(sdc, designs):
    period = core_period(sdc)
    with tempfile.TemporaryDirectory() as work:
        good = os.path.join(work, "designs")
        set_clk(designs, good, period)
        slow = os.path.join(work, "designs_7.5")
        set_clk(designs, slow, 7.5)
        twice = os.path.join(work, "core_clock_twice.sdc")
        shutil.copy(sdc, twice)
        with open(twice, "a") as handle:
            handle.write("set core_clock_ns 7.5\n")

        cases = [
            ("copy of the designs", sdc, good, True),
            ("designs with clk at 7.5 ns", sdc, slow, False),
            ("core clock file with two definitions", twice, good, False),
        ]
        wrong = 0
        for name, case_sdc, case_designs, expected in cases:
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                passed = check(case_sdc, case_designs)
            verdict = "ok" if passed == expected else "WRONG"
            wrong += passed != expected
            print(f"period-check-self-test: {name}: {'PASS' if passed else 'FAIL'}, "
                  f"{'PASS' if expected else 'FAIL'} expected, {verdict}")
            for line in output.getvalue().splitlines():
                print(f"    {line.replace(work + os.sep, '')}")
    if wrong:
        print(f"period-check-self-test FAIL: {wrong} of {len(cases)} cases")
        return False
    print(f"period-check-self-test PASS: {len(cases)} cases")
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--sdc", default="constraints/core_clock.sdc")
parser.add_argument("--designs", default="designs")
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args()
try:
    passed = (self_test if arguments.self_test else check)(arguments.sdc, arguments.designs)
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"period-check FAIL: {type(error).__name__}: {error}")
    passed = False
sys.exit(0 if passed else 1)
