import collections
import os
import sys

import odb


def fail(text):
    print(f"FAIL hold cells: {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: hold_cells.py DATABASE.odb")
if not os.path.isfile(sys.argv[1]):
    fail(f"no database {sys.argv[1]}")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None:
    fail(f"{sys.argv[1]} holds no design")
block = chip.getBlock()


def is_hold(inst):
    name = inst.getName()
    return name.startswith("hold") or "scan_hold" in name


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def reached(inst, seen):
    kinds = set()
    net = output_net(inst)
    if net is None:
        return {"none"}
    if net.getBTerms():
        kinds.add("func")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        sink = iterm.getInst()
        if is_hold(sink):
            if sink.getName() not in seen:
                seen.add(sink.getName())
                kinds |= reached(sink, seen)
        elif sink.getMaster().isBlock():
            kinds.add("macro")
        elif iterm.getMTerm().getName() == "SI":
            kinds.add("shift")
        else:
            kinds.add("func")
    return kinds


counts = collections.Counter()
areas = collections.Counter()
cells = 0
total_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    area = master.getWidth() * master.getHeight() / 1e6
    cells += 1
    if not master.isBlock():
        total_area += area
    if not is_hold(inst):
        continue
    kinds = reached(inst, {inst.getName()})
    kind = next((k for k in ("func", "macro", "shift", "none") if k in kinds), "none")
    counts[kind] += 1
    areas[kind] += area

held = sum(counts.values())
print(f"cells: {cells}, fill and taps apart, {total_area:.1f} um2 of standard cells")
print(f"HOLD CELLS {held} ({sum(areas.values()):.1f} um2, {100.0 * held / cells:.1f}% of the cells)")
for kind in ("shift", "macro", "func", "none"):
    print(f"  {kind:6s} {counts[kind]:6d} {areas[kind]:8.1f} um2")
