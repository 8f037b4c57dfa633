import hashlib
import sys

import odb


# Instances with their masters, locations and orientations, and the pins of
# every net, each hashed in name order.
def digest(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"compare_layouts: cannot read {path}")
    block = db.getChip().getBlock()
    cells = hashlib.sha256()
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        x, y = inst.getLocation()
        cells.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}\n".encode())
    nets = hashlib.sha256()
    wires = 0
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        nets.update(f"{net.getName()} {' '.join(pins)}\n".encode())
        wire = net.getWire()
        if wire is not None:
            wires += wire.length()
    return len(block.getInsts()), cells.hexdigest()[:16], len(block.getNets()), nets.hexdigest()[:16], wires


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/compare_layouts.py FIRST.odb SECOND.odb")
    first = digest(sys.argv[1])
    second = digest(sys.argv[2])
    for label, one, other in zip(("instances", "placement", "nets", "connections", "wire length"), first, second):
        print(f"compare_layouts: {label:12s} {one} {other} {'same' if one == other else 'DIFFERENT'}")
    if first != second:
        sys.exit("compare_layouts: the databases differ")
    print("compare_layouts: same")


main()
