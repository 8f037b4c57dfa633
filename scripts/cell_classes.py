import collections
import re
import sys

import odb

# Name and master patterns of each class, first match wins. Buffers are told
# apart by the prefix that the step which made them gives their names.
CLASSES = [
    ("taps", None, r"^TAPCELL"),
    ("fill and decap", None, r"^(FILLER|DECAP)"),
    ("macros", None, r"^fake"),
    ("clock gates", None, r"^ICG"),
    ("flops", None, r"^(SDF|DFF|DHL|DLL|ASYNC)"),
    ("clock tree", r"^(clkbuf|clkbal|clkload|clkmacro|clknet|link_copy)|_split\d+$|u_clocks\.u_link_mux\.u_copy", None),
    ("hold buffers", r"^hold\d", None),
    ("scan and test trees", r"^(scan_en|test_mode)_", None),
    ("port buffers", r"^(input|output|port_)\d*", None),
    ("reset delay cells", r"^[elc]rst_n_delay", None),
    ("other repair buffers", r"^(place|wire|rebuffer|split|repair|load|max_cap|max_length|buffer|gate)\d", None),
    ("logic", None, None),
]

# Where a chain of hold buffers ends: the load pins behind it.
def hold_cause(inst):
    seen = set()
    nets = [inst.findITerm("Y").getNet()]
    causes = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getBTerms():
            causes.add("output port")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            load = iterm.getInst()
            master = load.getMaster()
            if re.match(r"^hold\d", load.getName()):
                nets.append(load.findITerm("Y").getNet())
            elif master.isBlock():
                causes.add("SRAM input")
            elif iterm.getMTerm().getName() == "SI":
                causes.add("scan input")
            else:
                causes.add("register or gate input")
    for cause in ("SRAM input", "scan input", "output port", "register or gate input"):
        if cause in causes:
            return cause
    return "no load"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/cell_classes.py DATABASE.odb")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None:
        sys.exit(f"cell_classes: cannot read {sys.argv[1]}")
    counts = collections.Counter()
    causes = collections.Counter()
    for inst in db.getChip().getBlock().getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        for label, name_pattern, master_pattern in CLASSES:
            if name_pattern and not re.search(name_pattern, name):
                continue
            if master_pattern and not re.search(master_pattern, master):
                continue
            counts[label] += 1
            if label == "hold buffers":
                causes[hold_cause(inst)] += 1
            break
    cells = sum(count for label, count in counts.items() if label not in ("fill and decap", "macros", "taps"))
    for label, _, _ in CLASSES:
        print(f"cell_classes: {label:22s} {counts[label]:7d}")
    print(f"cell_classes: {'cells':22s} {cells:7d} (without taps, fill, decap and macros)")
    for cause, count in causes.most_common():
        print(f"cell_classes: hold buffers at {cause:24s} {count:6d}")


main()
