"""Splits the kit's extra-rule deck into parts that run side by side.

usage: extra_drc_split.py DECK OUTDIR
Writes OUTDIR/<part>.drc, a copy of DECK that keeps the part's rules and
only the derived layers that they read, and OUTDIR/<part>.rules, the names
of the part's rules, one per line. Prints the part names.
Exit 0: parts written. 2: the deck is not laid out as this script reads it
(a rule outside a rule block, a line between the layer definitions that is
not an assignment, no rule at all), so no part is written.

The deck has three sections: set-up (functions and switches), layer
definitions (one assignment per line, from the first 'NAME = source.'
line), and rule blocks ('-> ... do' up to 'end.()'), with 'if'/'end' lines
around some of them. Each part keeps the set-up and every 'if'/'end' line,
the rule blocks of its families, and the layer definitions that those
blocks read, directly or through other definitions. Every rule block goes
into exactly one part; a family that the table below does not name goes
into the part 'rest'.
"""
import os
import re
import sys

# Families (the rule name before its first dot) by part. The latch-up and
# slit rules are the ones that size layers by many micrometres; each has a
# part of its own.
PARTS = {
    "wells": ["NW", "PWB", "NBL", "NBLB", "Act", "AFil", "TGO", "Gat", "GFil"],
    "implants": ["pSD", "nSDB", "EXTB", "Sal", "Cnt", "CntB"],
    "metals": ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"],
    "fillers": ["M1Fil", "M2Fil", "M3Fil", "M4Fil", "M5Fil", "TM1Fil", "TM2Fil"],
    "devices": ["npnG2", "npn13G2", "npn13G2L", "npn13G2V", "Rsil", "Rppd", "Rhi", "nmosi", "Sdiod", "MIM"],
    "pads": ["Pad", "Padc", "Seal", "LBE"],
    "latchup": ["LU"],
    "slits": ["Slt"],
}


def fail(message):
    print(f"extra_drc_split: {message}")
    sys.exit(2)


def main():
    deck, outdir = sys.argv[1], sys.argv[2]
    try:
        lines = open(deck, encoding="utf-8").read().split("\n")
    except OSError as error:
        fail(str(error))

    assignment = re.compile(r"^([A-Za-z_]\w*)\s*=\s*(.+)$")
    block_start = re.compile(r"^\s*->.*\bdo\s*$")
    block_end = re.compile(r"^\s*end\.\(\)")
    rule_name = re.compile(r'\boutput\("([^"]+)"')
    word = re.compile(r"\b[A-Za-z_]\w*\b")

    layers_from = next((k for k, line in enumerate(lines) if re.match(r"^[A-Za-z_]\w*\s*=\s*source\.", line)), None)
    rules_from = next((k for k, line in enumerate(lines) if block_start.match(line)), None)
    if layers_from is None or rules_from is None or rules_from < layers_from:
        fail("no layer definitions followed by rule blocks")

    definitions = {}
    for k in range(layers_from, rules_from):
        line = lines[k]
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = assignment.match(line)
        if not match:
            fail(f"line {k + 1} among the layer definitions is not an assignment: {line.strip()[:80]}")
        definitions[match.group(1)] = (k, set(word.findall(match.group(2))))

    # Rule blocks and the lines between them.
    blocks = []
    between = []
    k = rules_from
    while k < len(lines):
        line = lines[k]
        if block_start.match(line):
            end = k
            while end < len(lines) and not block_end.match(lines[end]):
                end += 1
            if end == len(lines):
                fail(f"the rule block at line {k + 1} has no end")
            names = []
            for j in range(k, end + 1):
                names += rule_name.findall(lines[j])
            if not names:
                fail(f"the rule block at line {k + 1} writes no rule")
            blocks.append((k, end, names))
            k = end + 1
            continue
        if rule_name.search(line):
            fail(f"line {k + 1} writes a rule outside a rule block")
        between.append(k)
        k += 1
    if not blocks:
        fail("no rule block")

    family_part = {family: part for part, families in PARTS.items() for family in families}
    members = {}
    for block in blocks:
        families = {name.split(".")[0] for name in block[2]}
        parts = {family_part.get(family, "rest") for family in families}
        if len(parts) != 1:
            fail(f"the rule block at line {block[0] + 1} writes rules of several parts: {sorted(families)}")
        members.setdefault(parts.pop(), []).append(block)

    os.makedirs(outdir, exist_ok=True)
    for part, part_blocks in members.items():
        needed = set()
        todo = []
        for start, end, _ in part_blocks:
            for j in range(start, end + 1):
                todo += word.findall(lines[j])
        while todo:
            name = todo.pop()
            if name in definitions and name not in needed:
                needed.add(name)
                todo += definitions[name][1]
        keep = set(range(0, layers_from))
        keep.update(definitions[name][0] for name in needed)
        keep.update(between)
        for start, end, _ in part_blocks:
            keep.update(range(start, end + 1))
        with open(os.path.join(outdir, f"{part}.drc"), "w", encoding="utf-8") as out:
            out.write(f"# Part '{part}' of {deck}, written by extra_drc_split.py.\n")
            out.write("\n".join(lines[k] for k in sorted(keep)) + "\n")
        names = []
        for _, _, block_names in part_blocks:
            names += [name for name in block_names if name not in names]
        with open(os.path.join(outdir, f"{part}.rules"), "w", encoding="utf-8") as out:
            out.write("\n".join(names) + "\n")
        print(part)


main()
