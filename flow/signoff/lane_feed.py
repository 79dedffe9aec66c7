#!/usr/bin/env python3
"""Supply feed points of the lane's IR run, from the top's power grid as built."""

import argparse
import difflib
import re
import sys
from collections import defaultdict

GRID_LAYER = "TopMetal2"
STRAP_LAYER = "TopMetal1"
BEGIN = "# BEGIN lane-feed"
END = "# END lane-feed"

# A placement point is the lower-left corner of the placed outline. Each
# entry turns a point's offset within that outline into the lane's own x and y.
FRAMES = {
    "N": lambda dx, dy, width, height: (dx, dy),
    "FN": lambda dx, dy, width, height: (width - dx, dy),
    "FS": lambda dx, dy, width, height: (dx, height - dy),
    "S": lambda dx, dy, width, height: (width - dx, height - dy),
}


class FeedError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise FeedError(f"{path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\b.*?;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise FeedError(f"{path}: no {name} section")
    return match.group(1)


# Lane abstract

def read_lane(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise FeedError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise FeedError(f"{path}: {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise FeedError(f"{path}: {name} has an ORIGIN other than 0 0")

    straps = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
            continue
        layer = None
        spans = defaultdict(list)
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == STRAP_LAYER:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                spans[(min(x0, x1), max(x0, x1))].append((min(y0, y1), max(y0, y1)))
        if spans:
            straps[pin] = [(x0, y0, x1, y1) for (x0, x1), ys in sorted(spans.items()) for y0, y1 in merge(ys)]
    if not straps:
        raise FeedError(f"{path}: {name} has no {STRAP_LAYER} supply pins")
    return name, float(size.group(1)), float(size.group(2)), straps


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# Top floorplan

def read_top(path, master):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise FeedError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    lanes = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise FeedError(f"{path}: {words[1]} is not placed")
        if place.group(3) not in FRAMES:
            raise FeedError(f"{path}: {words[1]} is placed {place.group(3)}, and only N, S, FN and FS keep its straps upright")
        lanes[words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    if not lanes:
        raise FeedError(f"{path}: no instance of {master}")

    nets = {}
    stripes = defaultdict(list)
    for statement in section(text, "SPECIALNETS", path).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", statement, re.S)
        if not head:
            continue
        net = head.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
            nets[(instance, pin)] = net
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(;]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", statement):
            if layer != GRID_LAYER:
                continue
            half = int(width) / scale / 2
            path_points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                last = path_points[-1] if path_points else (None, None)
                path_points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            for (x0, y0), (x1, y1) in zip(path_points, path_points[1:]):
                if y0 == y1:
                    stripes[net].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                elif x0 == x1:
                    stripes[net].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    if not stripes:
        raise FeedError(f"{path}: no {GRID_LAYER} supply wires")
    return lanes, nets, stripes


# Crossings in the lane's own frame

def crossings(lane, width, height, straps, nets, stripes, instance):
    x, y, orient = lane
    frame = FRAMES[orient]
    points = {}
    for pin, rects in straps.items():
        net = nets.get((instance, pin), nets.get(("*", pin)))
        if net is None:
            raise FeedError(f"{instance}/{pin} is on no supply net of the top")
        found = set()
        for x0, y0, x1, y1 in stripes.get(net, []):
            corners = [frame(cx - x, cy - y, width, height) for cx, cy in ((x0, y0), (x1, y1))]
            sx0, sx1 = sorted(corner[0] for corner in corners)
            sy0, sy1 = sorted(corner[1] for corner in corners)
            for rx0, ry0, rx1, ry1 in rects:
                ix0, ix1 = max(sx0, rx0), min(sx1, rx1)
                iy0, iy1 = max(sy0, ry0), min(sy1, ry1)
                if ix0 < ix1 and iy0 < iy1:
                    found.add((round((ix0 + ix1) / 2, 3), round((iy0 + iy1) / 2, 3)))
        if not found:
            raise FeedError(f"{instance}/{pin}: no {GRID_LAYER} strap of {net} crosses its {STRAP_LAYER} straps")
        points[pin] = sorted(found)
    return points


def number(value):
    return f"{value:.2f}" if abs(value * 100 - round(value * 100)) < 1e-6 else f"{value:.3f}"


def rows(values):
    values = sorted(set(values))
    text = f"{number(values[0])} to {number(values[-1])} um"
    steps = {round(high - low, 3) for low, high in zip(values, values[1:])}
    if len(steps) == 1:
        text += f" every {number(steps.pop())} um"
    return text


def block(points, sharing):
    lines = [
        f"{BEGIN}: generated by 'make lane-feed' from the top's floorplan and the lane's abstract",
        "# Supply feed points",
        f"# The lane is fed only where the top's {GRID_LAYER} straps cross its own {STRAP_LAYER} straps of the",
        f"# same net. These are the crossings of {sharing}, in the lane's own frame.",
    ]
    for pin, found in sorted(points.items()):
        xs = sorted({x for x, _ in found})
        lines.append(f"# {pin}: {len(found)} points, {len(xs)} straps from x = {rows(xs)}, y = {rows(y for _, y in found)}")
    lines.append("[power]")
    for pin, found in sorted(points.items()):
        lines.append(f"sources.{pin} = [")
        for x in sorted({x for x, _ in found}):
            column = [f'["{STRAP_LAYER}", {number(x)}, {number(y)}]' for px, y in found if px == x]
            lines.append("    " + ", ".join(column) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def split(path):
    text = read_text(path)
    start = text.find(BEGIN)
    stop = text.find(END, start)
    if start < 0 or stop < 0 or text.count(BEGIN) != 1:
        raise FeedError(f"{path}: no single block between '{BEGIN}' and '{END}'")
    stop = text.index("\n", stop) + 1 if "\n" in text[stop:] else len(text)
    return text[:start], text[start:stop], text[stop:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="top floorplan DEF with the power grid")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract")
    parser.add_argument("--instance", required=True, help="lane instance whose crossings the block takes")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", nargs="+", metavar="TOML", help="replace the block in these files")
    action.add_argument("--check", nargs="+", metavar="TOML", help="fail where the block differs")
    action.add_argument("--print", action="store_true", help="print the block")
    args = parser.parse_args()

    try:
        master, width, height, straps = read_lane(args.lane_lef)
        lanes, nets, stripes = read_top(args.top_def, master)
        if args.instance not in lanes:
            raise FeedError(f"{args.top_def}: no lane instance {args.instance}")
        sets = {name: crossings(lane, width, height, straps, nets, stripes, name) for name, lane in sorted(lanes.items())}
        chosen = sets[args.instance]
        sharing = [name for name in sorted(sets) if sets[name] == chosen]
        label = " and ".join(f"{name} ({lanes[name][2]})" for name in sharing)
        for name, points in sets.items():
            counts = ", ".join(f"{len(found)} {pin}" for pin, found in sorted(points.items()))
            first = "; ".join(f"{pin} y {rows(y for _, y in found)}" for pin, found in sorted(points.items()))
            print(f"lane-feed: {name} {lanes[name][2]}: {counts}; {first}")
        text = block(chosen, label)

        if args.print:
            sys.stdout.write(text)
            return 0
        if args.write:
            for path in args.write:
                before, _, after = split(path)
                with open(path, "w") as handle:
                    handle.write(before + text + after)
                print(f"lane-feed: wrote the block of {label} into {path}")
            return 0
        differs = 0
        for path in args.check:
            _, committed, _ = split(path)
            if committed == text:
                print(f"lane-feed-check: {path} holds the crossings of {label}")
                continue
            differs += 1
            diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), path, "from the top's grid", n=0, lineterm=""))
            print("\n".join(diff[:12] + ([f"... {len(diff) - 12} more lines"] if len(diff) > 12 else [])))
            print(f"lane-feed-check: {path} differs from the crossings of {label}")
        if differs:
            print("lane-feed-check FAIL: run 'make lane-feed' and commit the blocks")
            return 1
        print("lane-feed-check PASS")
        return 0
    except FeedError as error:
        print(f"lane-feed FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
