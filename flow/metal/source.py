"""Patch a copy of the sources for a change, and point its design files at the copy.

Usage: python3 flow/metal/source.py COPY TREE... [--patch FILE]...
"""
import json
import pathlib
import re
import subprocess
import sys


def fail(message):
    print(f"change source: {message}")
    sys.exit(1)


def patched_files(patch):
    names = []
    for line in patch.read_text().splitlines():
        match = re.match(r"^\+\+\+ (\S+)", line)
        if match and match.group(1) != "/dev/null":
            names.append(match.group(1).split("/", 1)[1] if "/" in match.group(1) else match.group(1))
        match = re.match(r"^--- (\S+)", line)
        if match and match.group(1) != "/dev/null":
            names.append(match.group(1).split("/", 1)[1] if "/" in match.group(1) else match.group(1))
    return names


# Keys of a design file that hold names and figures, not paths
NOT_PATHS = ("top", "clocks", "reset", "more_resets", "platform", "goal", "lineage", "macros")


# A path of the project that lies in a copied tree is named in the copy
def moved(value, copy, trees):
    if isinstance(value, str):
        if value.split("/", 1)[0] in trees:
            return f"{copy}/{value}"
        return value
    if isinstance(value, list):
        return [moved(item, copy, trees) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, copy, trees) for key, item in value.items()}
    return value


def main():
    arguments = sys.argv[1:]
    patches = []
    while "--patch" in arguments:
        at = arguments.index("--patch")
        patches.append(pathlib.Path(arguments[at + 1]))
        del arguments[at:at + 2]
    if len(arguments) < 2:
        fail(__doc__.strip().splitlines()[-1])
    copy = arguments[0].rstrip("/")
    trees = arguments[1:]

    for patch in patches:
        names = patched_files(patch)
        if not names:
            fail(f"{patch} names no file")
        outside = sorted({name for name in names if name.split("/", 1)[0] not in trees})
        if outside:
            fail(f"{patch} touches files outside {', '.join(trees)}: {', '.join(outside)}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", copy,
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            fail(f"{patch} does not apply")
        rejects = list(pathlib.Path(copy).rglob("*.rej"))
        if rejects:
            fail(f"{patch} left rejects: {', '.join(map(str, rejects))}")

    designs = sorted(pathlib.Path(copy, "designs").glob("*.json"))
    if not designs:
        fail(f"no design files in {copy}/designs")
    for design in designs:
        data = json.loads(design.read_text())
        data = {key: value if key in NOT_PATHS else moved(value, copy, trees) for key, value in data.items()}
        design.write_text(json.dumps(data, indent=2) + "\n")
        for name in data.get("files", []) + data.get("bench", {}).get("files", []):
            if not pathlib.Path(name).is_file():
                fail(f"{design} names {name}, which the copy lacks")
    patched = f"patched by {', '.join(map(str, patches))}" if patches else "unpatched"
    print(f"change source: {copy} holds {', '.join(trees)}, {patched}; {len(designs)} design files point at it")


main()
