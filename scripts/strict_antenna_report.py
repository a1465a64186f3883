import re
import sys
import xml.etree.ElementTree as tree

# Exit 0: no net over the limit. 1: a net over it. 2: the report can't be read.
report, ratio_limit = sys.argv[1], float(sys.argv[2])
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# CUMULATIVE RATIO OF EACH STEP
metal_sums = dict(zip(metals, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
via_sums = dict(zip(vias, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
ratio_of = {f"Ant.b_{name}": value for name, value in metal_sums.items()}
ratio_of.update({f"Ant.d_{name}": value for name, value in via_sums.items()})
expected = set(ratio_of) | {f"Ant.e_{name}" for name in metals} | {f"Ant.f_{name}" for name in vias} \
    | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print(f"strict_antenna: {error}")
    sys.exit(2)
categories = {entry.findtext("name") for entry in root.iter("category")}
missing = expected - categories
if missing:
    print(f"strict_antenna: categories missing from the report: {' '.join(sorted(missing))}")
    sys.exit(2)

# NETS
# The deck reports each gate of a failing net at each step, and every gate of
# one net carries the same layer ratios, so those identify the net.
nets = {}
others = []
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: ") and polygon is None:
            points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
            polygon = (float(points[0][0]), float(points[0][1]))
        else:
            print(f"strict_antenna: unread value '{text}' in {category}")
            sys.exit(2)
    if category not in ratio_of:
        others.append((category, cell, polygon))
        continue
    key = (cell,) + tuple(sorted((name, value) for name, value in values.items() if not name.startswith("sum_")))
    ratio = values.get(ratio_of[category])
    if ratio is None or polygon is None:
        print(f"strict_antenna: {category} item without its ratio or gate")
        sys.exit(2)
    net = nets.setdefault(key, {"ratio": 0.0, "step": None, "cell": cell, "gates": set()})
    net["gates"].add(polygon)
    if ratio > net["ratio"]:
        net["ratio"], net["step"] = ratio, category

# VERDICT
# Metal ratios up to the limit stand. A via ratio over the deck's 20 and an
# item of any other rule are misses. A gate is placed in the cell that the
# deck reports it in, so a net inside a partition is given once for all its
# copies, in the partition's own coordinates.
misses = 0
print(f"{'rule':<16} {'ratio':>10} {'gates':>6}  {'cell':<16} {'first gate (um)':<22} verdict")
for net in sorted(nets.values(), key=lambda net: -net["ratio"]):
    stands = net["step"].startswith("Ant.b_") and net["ratio"] <= ratio_limit
    misses += not stands
    x, y = min(net["gates"])
    print(f"{net['step']:<16} {net['ratio']:>10.1f} {len(net['gates']):>6}  {net['cell']:<16} {x:>10.2f} {y:>10.2f}  "
          f"{'stands' if stands else 'MISS'}")
for category, cell, polygon in others:
    misses += 1
    x, y = polygon or (0.0, 0.0)
    print(f"{category:<16} {'':>10} {'':>6}  {cell:<16} {x:>10.2f} {y:>10.2f}  MISS")
print(f"strict_antenna: {len(nets)} nets over the deck's ratio, {misses} over what may stand "
      f"(metal ratio {ratio_limit:g}), {len(others)} items of other rules")
sys.exit(1 if misses else 0)
