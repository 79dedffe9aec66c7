#!/usr/bin/env python3
# Outline, pins and obstructions of a LEF abstract, reduced and compared with a released one

import argparse
import re
import sys
from collections import Counter

SCRIPT = "flow/handoff/abstract.py"
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Unparsed(Exception):
    pass


def statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, line.rstrip("\n"), text.replace(";", " ; ").split()


def numbers(tokens, count):
    if len(tokens) != count or not all(NUMBER.match(token) for token in tokens):
        raise Unparsed
    return " ".join(tokens)


def statement(tokens, keyword, minimum=1):
    # KEYWORD VALUE... ; on one line
    if tokens[0] != keyword or tokens[-1] != ";" or len(tokens) < minimum + 2 or ";" in tokens[1:-1]:
        raise Unparsed
    return tokens[1:-1]


def reduce(path):
    facts = []
    problems = []
    state = "library"
    macro = pin = layer = None
    outline = {}
    pins = set()
    macros = set()
    ports = 0
    ended = False

    for number, line, tokens in statements(path):
        keyword = tokens[0]
        try:
            if ended:
                raise Unparsed

            # Library header, not compared
            if state == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    statement(tokens, keyword)
                elif tokens == ["UNITS"]:
                    state = "units"
                elif keyword == "MACRO" and len(tokens) == 2 and tokens[1] not in macros:
                    macro = tokens[1]
                    macros.add(macro)
                    pins = set()
                    outline = {"class": "none", "origin": "none", "size": "none", "symmetry": "none"}
                    state = "macro"
                elif tokens == ["END", "LIBRARY"]:
                    ended = True
                else:
                    raise Unparsed
            elif state == "units":
                if tokens == ["END", "UNITS"]:
                    state = "library"
                elif keyword in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                    statement(tokens, keyword, 2)
                else:
                    raise Unparsed

            # Macro outline
            elif state == "macro":
                if keyword == "CLASS":
                    outline["class"] = " ".join(statement(tokens, keyword))
                elif keyword == "ORIGIN":
                    outline["origin"] = numbers(statement(tokens, keyword, 2), 2)
                elif keyword == "SIZE":
                    width, by, height = statement(tokens, keyword, 3)
                    if by != "BY":
                        raise Unparsed
                    outline["size"] = f"{numbers([width], 1)} BY {numbers([height], 1)}"
                elif keyword == "SYMMETRY":
                    outline["symmetry"] = " ".join(sorted(statement(tokens, keyword)))
                elif keyword == "FOREIGN":
                    statement(tokens, keyword)
                elif keyword == "PIN" and len(tokens) == 2 and tokens[1] not in pins:
                    pin = tokens[1]
                    pins.add(pin)
                    pin_facts = {"direction": "none", "use": "none"}
                    ports = 0
                    state = "pin"
                elif tokens == ["OBS"]:
                    layer = None
                    state = "obs"
                elif tokens == ["END", macro]:
                    facts += [f"{macro} macro {name} {value}" for name, value in outline.items()]
                    state = "library"
                else:
                    raise Unparsed

            # Pins, their antenna figures not compared
            elif state == "pin":
                if keyword in ("DIRECTION", "USE"):
                    pin_facts[keyword.lower()] = " ".join(statement(tokens, keyword))
                elif keyword.startswith("ANTENNA"):
                    statement(tokens, keyword)
                elif tokens == ["PORT"]:
                    ports += 1
                    layer = None
                    state = "port"
                elif tokens == ["END", pin]:
                    facts += [f"{macro} pin {pin} {name} {value}" for name, value in pin_facts.items()]
                    facts.append(f"{macro} pin {pin} ports {ports}")
                    state = "macro"
                else:
                    raise Unparsed
            elif state in ("port", "obs"):
                if keyword == "LAYER":
                    (layer,) = statement(tokens, keyword)
                elif keyword == "RECT" and layer:
                    rectangle = numbers(statement(tokens, keyword, 4), 4)
                    if state == "port":
                        facts.append(f"{macro} pin {pin} shape {layer} {rectangle}")
                    else:
                        facts.append(f"{macro} obs {layer} {rectangle}")
                elif tokens == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise Unparsed
        except (Unparsed, ValueError):
            problems.append(f"{path} line {number} not understood: {line.strip()}")

    if not problems and not ended:
        problems.append(f"{path} ends inside {state} {macro or ''} without END LIBRARY".replace("  ", " "))
    if not problems and not macros:
        problems.append(f"{path} holds no macro")
    return sorted(facts), problems


def header(level, release):
    return (f"# Generated by {SCRIPT} from the abstract of release {release}; regenerate with "
            f"'{SCRIPT} reduce --release \"{release}\" HANDOFF/{level}/{level}.lef > flow/handoff/released/{level}.lef.shape', "
            f"HANDOFF being the hand-off folder of that release's build")


def counts(facts):
    kinds = Counter(fields[3] if fields[1] == "pin" else fields[1] for fields in (fact.split() for fact in facts))
    pins, shapes, obstructions = kinds["ports"], kinds["shape"], kinds["obs"]
    return f"{pins} pins with {shapes} port shapes, {obstructions} obstructions"


def main():
    parser = argparse.ArgumentParser(description="Reduce a LEF abstract to sorted facts, or compare it with a reduced one")
    commands = parser.add_subparsers(dest="command", required=True)
    reduce_command = commands.add_parser("reduce")
    reduce_command.add_argument("--release", required=True, help='release named in the header, as "1.0 (a3a9776)"')
    reduce_command.add_argument("lef")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("reference")
    compare_command.add_argument("lef")
    arguments = parser.parse_args()
    level = re.sub(r"\.lef$", "", arguments.lef.rsplit("/", 1)[-1])

    try:
        facts, problems = reduce(arguments.lef)
    except OSError as error:
        facts, problems = [], [f"cannot read {arguments.lef}: {error.strerror}"]
    if problems:
        for problem in problems:
            print(f"ABSTRACT FAIL {level}: {problem}", file=sys.stdout if arguments.command == "compare" else sys.stderr)
        return 1

    if arguments.command == "reduce":
        print(header(level, arguments.release))
        print("\n".join(facts))
        return 0

    # Compare with the released facts, every difference printed
    try:
        with open(arguments.reference) as reference:
            lines = reference.read().splitlines()
    except OSError as error:
        print(f"ABSTRACT FAIL {level}: cannot read the released abstract {arguments.reference}: {error.strerror}")
        return 1
    if not lines or not lines[0].startswith(f"# Generated by {SCRIPT} "):
        print(f"ABSTRACT FAIL {level}: {arguments.reference} was not written by {SCRIPT}")
        return 1
    released = [line for line in lines if line and not line.startswith("#")]
    if not released:
        print(f"ABSTRACT FAIL {level}: {arguments.reference} holds no facts")
        return 1

    missing = Counter(released) - Counter(facts)
    added = Counter(facts) - Counter(released)
    differences = sorted([(fact, "released") for fact in missing.elements()] + [(fact, "new     ") for fact in added.elements()])
    if differences:
        print(f"ABSTRACT FAIL {level}: {len(differences)} lines differ from {arguments.reference} "
              f"(released {counts(released)}; new {counts(facts)})")
        for fact, side in differences:
            print(f"    {side}  {fact}")
        return 1
    print(f"ABSTRACT PASS {level}: outline, {counts(facts)} as in {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
