"""Count the markers of a KLayout report database (lyrdb) by rule.

Prints one line a rule with markers, and the place and values of the first
few; exits 1 on any marker, and on a missing or unreadable report.
"""
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna: no readable report {path}: {error}")
    sys.exit(1)
if root.tag != "report-database" or root.find("items") is None:
    print(f"antenna: {path} is not a report database with an items section")
    sys.exit(1)

# Cumulative metal ratio of an Ant.b or Ant.e marker, from its layers' ratios
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
RATIO = re.compile(r"\[#(\w+)_ratio\] float: ([-0-9.e+]+)")


def metal_ratio(rule, values):
    layer = rule.split("_", 1)[-1]
    if not rule.startswith(("Ant.b_", "Ant.e_")) or layer not in METALS:
        return None
    ratios = {}
    for value in values:
        for key, number in RATIO.findall(value):
            ratios[key] = float(number)
    return sum(ratios.get(key, 0.0) for key in KEYS[:METALS.index(layer) + 1])


rules = [c.findtext("name") for c in root.iter("category")]
counts = Counter()
worst = {}
shown = []
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "?").strip("'")
    counts[rule] += 1
    values = [v.text for v in item.iter("value") if v.text]
    ratio = metal_ratio(rule, values)
    if ratio is not None:
        worst[rule] = max(worst.get(rule, 0.0), ratio)
    if len(shown) < 20:
        shown.append(f"  {rule}: {'; '.join(values)[:200]}")
print(f"antenna: {len(rules)} rules read, {sum(counts.values())} markers")
for rule, count in sorted(counts.items()):
    extra = f", worst cumulative ratio {worst[rule]:.1f}" if rule in worst else ""
    print(f"  {rule}: {count}{extra}")
print("\n".join(shown))
if counts:
    print("antenna: FAIL")
    sys.exit(1)
print("antenna: PASS")
