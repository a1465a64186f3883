import os
import re
import sys

import odb

# GATE AREA OF EACH INPUT
# Sum of the kit's gate areas on each input pin's own net. Diodes on the net
# carry diffusion only, and are left out, because they join the net inside the
# block, below the pin's layer, where the top's lower metals never reach.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
gate_area = {}
for bterm in block.getBTerms():
    if bterm.getIoType() != "INPUT":
        continue
    area = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        model = iterm.getMTerm().getDefaultAntennaModel()
        if iterm.isInputSignal() and model:
            area += sum(value for value, layer in model.getGateArea())
    gate_area[bterm.getName()] = area

# ABSTRACT
lef_file = os.environ["LEF"]
with open(lef_file) as lef:
    text = lef.read()
if "ANTENNA" in text:
    sys.exit(f"abstract antenna: {lef_file} has antenna entries already")

written = {}
empty = []


def add_gate_area(match):
    name, body = match.group(1), match.group(2)
    if name not in gate_area:
        return match.group(0)
    layer = re.search(r"^\s+LAYER (\S+) ;", body, re.M)
    if not layer:
        sys.exit(f"abstract antenna: pin {name} has no layer")
    if gate_area[name] == 0.0:
        empty.append(name)
        return match.group(0)
    written[name] = gate_area[name]
    entry = f"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA {gate_area[name]:.4f} LAYER {layer.group(1)} ;\n"
    return match.group(0).replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n" + entry, 1)


text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", add_gate_area, text, flags=re.M | re.S)
missing = sorted(set(gate_area) - set(written) - set(empty))
if missing:
    sys.exit(f"abstract antenna: {len(missing)} inputs not found in {lef_file}: {' '.join(missing[:10])}")
with open(lef_file, "w") as lef:
    lef.write(text)

print(f"abstract antenna: {len(written)} inputs with gate area, {min(written.values()):.4f} to "
      f"{max(written.values()):.4f} um2; {len(empty)} without a gate{': ' + ' '.join(empty) if empty else ''}")
