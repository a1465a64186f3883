"""Reads the kit's extra-rule deck reports (KLayout's lyrdb) of extra_drc.sh.

usage: extra_drc_report.py REPORT...
Reads one report for each part of the deck. Prints a line for each rule with markers, with its count and first marker.
Exit 0: no marker. 1: markers. 2: the report can't be read.
"""
import re
import sys
import xml.etree.ElementTree as tree

if len(sys.argv) < 2:
    print("extra_drc: no report")
    sys.exit(2)
roots = []
for report in sys.argv[1:]:
    try:
        roots.append(tree.parse(report).getroot())
    except (OSError, tree.ParseError) as error:
        print(f"extra_drc: {error}")
        sys.exit(2)
categories = []
for root in roots:
    names = [entry.findtext("name") for entry in root.iter("category")]
    if not names:
        print("extra_drc: a report lists no rule")
        sys.exit(2)
    categories += names

markers = {}
for item in (item for root in roots for item in root.iter("item")):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    where = None
    for value in item.iter("value"):
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", value.text or "")
        if points:
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            where = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            break
    if where is None:
        print(f"extra_drc: a {category} marker without a place")
        sys.exit(2)
    markers.setdefault(category, []).append((cell, where))

print(f"{'rule':20} {'markers':>8}  {'cell':20} first marker (um)")
for category in sorted(markers):
    cell, (x, y) = markers[category][0]
    print(f"{category:20} {len(markers[category]):8d}  {cell:20} {x:10.3f} {y:10.3f}")
total = sum(len(entries) for entries in markers.values())
print(f"extra_drc: {len(categories)} rules in the report, {total} markers of {len(markers)} rules")
sys.exit(1 if total else 0)
