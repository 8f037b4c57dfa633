import glob
import math
import os
import re
import sys
import tomllib

import odb

SETTINGS = "flow/settings"
LIMITS = "signoff/hle.limits.toml"

MACRO_GROUPS = [
    # master, name pattern, count, edge it must be flush with, pins towards
    ("fakeram_256x128", "stash", 4, "north", "middle"),
    ("fakeregfile_64x64", "key", 2, None, "outward"),
    ("fakeram7_64x256", "stag", 2, "south", "side"),
    ("fakeregfile_32x46", "ingress", 3, "south", None),
    ("fakeregfile_32x46", "egress", 1, "south", None),
    ("fakeregfile_32x46", "insert", 3, None, None),
]

PORT_SIDES = [
    (r"mem[01]_", "west", {"M4", "M6"}),
    (r"mem[23]_", "east", {"M4", "M6"}),
    (r"lnk_", "south", {"M5", "M7"}),
    (r"", "north", {"M5", "M7"}),
]

failures = []


def fail(message):
    failures.append(message)


def read_settings(folder):
    settings = {}
    lines = []
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        lines += open(path).readlines()
    if not lines:
        sys.exit(f"check_floorplan: no settings in {folder}")
    for line in lines:
        found = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line.strip())
        if found:
            value = found.group(2).strip("{}")
            try:
                settings[found.group(1)] = float(value)
            except ValueError:
                settings[found.group(1)] = value
    return settings


def um(value, dbu):
    return value / dbu


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb")
    settings = read_settings(SETTINGS)
    limits = tomllib.load(open(LIMITS, "rb"))
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_left, core_bottom = um(core.xMin(), dbu), um(core.yMin(), dbu)
    core_right, core_top = um(core.xMax(), dbu), um(core.yMax(), dbu)
    core_width, core_height = core_right - core_left, core_top - core_bottom
    core_middle = (core_left + core_right) / 2
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # OUTLINE AND UTILIZATION
    aspect = core_height / core_width
    if abs(aspect - settings["core_aspect"]) > 0.01:
        fail(f"core aspect {aspect:.3f}, planned {settings['core_aspect']} (long side north-south)")
    if abs(core_width - settings["core_width"]) > 0.001 or abs(core_height - settings["core_height"]) > 0.001:
        fail(f"core {core_width:.3f} x {core_height:.3f} um, the outline fixed at RTL freeze is "
             f"{settings['core_width']:.3f} x {settings['core_height']:.3f} um")
    planned = settings["frozen_cell_area"] / (core_width * core_height)
    if abs(planned - settings["core_utilization"]) > 0.005:
        fail(f"core sized at {planned:.3f} of the synthesized area at RTL freeze, planned {settings['core_utilization']}")
    placed_area = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
    ) / dbu / dbu
    utilization = placed_area / (core_width * core_height)
    if not settings["core_utilization"] <= utilization <= settings["place_density"] + 0.1:
        fail(f"placed utilization {utilization:.3f} outside {settings['core_utilization']} to {settings['place_density'] + 0.1:.2f}")

    # MACROS
    if len(macros) != 15:
        fail(f"{len(macros)} macros, 15 expected")
    blockages = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    for master, pattern, count, flush, facing in MACRO_GROUPS:
        group = [m for m in macros if m.getMaster().getName() == master and pattern in m.getName()]
        if len(group) != count:
            fail(f"{len(group)} macros match *{pattern}*, {count} expected")
        for macro in group:
            name = macro.getName()
            box = macro.getBBox()
            left, bottom = um(box.xMin(), dbu), um(box.yMin(), dbu)
            right, top = um(box.xMax(), dbu), um(box.yMax(), dbu)
            orient = macro.getOrient()
            if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"{name} is {macro.getPlacementStatus()}, not fixed")
            if orient not in ("R0", "MY"):
                fail(f"{name} is {orient}: its pins are not on a west or east edge")
                continue
            pins_west = orient == "R0"
            pin_x = left if pins_west else right
            if left < core_left or right > core_right or bottom < core_bottom or top > core_top:
                fail(f"{name} lies outside the core")
            if left - core_left < settings["macro_edge_channel"] - 0.01 or core_right - right < settings["macro_edge_channel"] - 0.01:
                fail(f"{name} is within {settings['macro_edge_channel']} um of the west or east edge and its memory pins")
            if flush == "north" and abs(top - core_top) > 0.3:
                fail(f"{name} is not flush with the north edge")
            if flush == "south" and abs(bottom - core_bottom) > 0.3:
                fail(f"{name} is not flush with the south edge")
            if facing == "middle" and (pin_x - core_middle) * (pin_x - (right if pins_west else left)) > 0:
                fail(f"{name} faces away from the middle")
            if facing == "outward" and abs((right if pins_west else left) - core_middle) > 0.3:
                fail(f"{name} is not back to back on the centre line")
            if facing == "side" and pins_west != (left < core_middle):
                fail(f"{name} does not face its side's memory pins")

            # pin channel: free of other macros, with its soft blockage
            halo = settings["macro_pin_halo"]
            channel = (pin_x - halo, pin_x) if pins_west else (pin_x, pin_x + halo)
            for other in macros:
                if other is macro:
                    continue
                other_box = other.getBBox()
                overlap_x = min(channel[1], um(other_box.xMax(), dbu)) - max(channel[0], um(other_box.xMin(), dbu))
                overlap_y = min(top, um(other_box.yMax(), dbu)) - max(bottom, um(other_box.yMin(), dbu))
                if overlap_x > 0.01 and overlap_y > 0.01:
                    fail(f"{name}: pin channel blocked by {other.getName()}")
            covered = any(
                abs(um(b.xMin(), dbu) - channel[0]) < 0.05 and abs(um(b.xMax(), dbu) - channel[1]) < 0.05
                and um(b.yMin(), dbu) <= bottom + 0.05 and um(b.yMax(), dbu) >= top - 0.05
                for b in blockages
            )
            if not covered:
                fail(f"{name}: no soft blockage for hold buffers along its pin edge")

    # CLOCK ROOT
    root = [i for i in insts if i.getName().startswith("u_clocks.") and re.match(settings["clock_root_cells"], i.getMaster().getName())]
    if len(root) != settings["clock_root_count"]:
        fail(f"{len(root)} clock root cells, {settings['clock_root_count']:.0f} expected")
    for inst in root:
        x, y = (um(v, dbu) for v in inst.getLocation())
        if abs(x - core_middle) > settings["clock_root_width"] / 2 + 1 or core_top - y > 5:
            fail(f"clock root cell {inst.getName()} at ({x:.1f}, {y:.1f}), not below the clock pins")
        if inst.getPlacementStatus() != "FIRM":
            fail(f"clock root cell {inst.getName()} is {inst.getPlacementStatus()}, not fixed")

    # KEEP-OUT AROUND MACROS
    keep_out = settings["row_halo"] * dbu - 1
    macro_boxes = [m.getBBox() for m in macros]
    intruders = 0
    for inst in insts:
        if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        for mbox in macro_boxes:
            if (box.xMax() > mbox.xMin() - keep_out and box.xMin() < mbox.xMax() + keep_out
                    and box.yMax() > mbox.yMin() - keep_out and box.yMin() < mbox.yMax() + keep_out):
                intruders += 1
    if intruders:
        fail(f"{intruders} cells inside the {settings['row_halo']} um keep-out around the macros")

    # PINS
    sides = {"west": 0, "east": 0}
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, layers = next((s, l) for p, s, l in PORT_SIDES if re.match(p, name))
        bpins = list(bterm.getBPins())
        if not bpins or any(bp.getPlacementStatus() in ("NONE", "UNPLACED") for bp in bpins):
            fail(f"port {name} is not placed")
            continue
        for box in bpins[0].getBoxes():
            layer = box.getTechLayer().getName()
            x, y = um((box.xMin() + box.xMax()) / 2, dbu), um((box.yMin() + box.yMax()) / 2, dbu)
            at = min(
                (abs(x - um(block.getDieArea().xMin(), dbu)), "west"),
                (abs(x - um(block.getDieArea().xMax(), dbu)), "east"),
                (abs(y - um(block.getDieArea().yMin(), dbu)), "south"),
                (abs(y - um(block.getDieArea().yMax(), dbu)), "north"),
            )[1]
            if at != side:
                fail(f"port {name} on the {at} edge, planned {side}")
            if layer not in layers:
                fail(f"port {name} on {layer}, planned {'/'.join(sorted(layers))}")
            if side in sides:
                sides[side] += 1
                low, high = spans.get(side, (y, y))
                spans[side] = (min(low, y), max(high, y))
    for side, (low, high) in spans.items():
        if high - low < 0.9 * core_height:
            fail(f"{side} memory pins span {high - low:.1f} um of a {core_height:.1f} um edge")

    # SCAN
    flops = [i for i in insts if re.match(r"(DFF|SDF)", i.getMaster().getName())]
    scannable = [i for i in flops if not i.getMaster().getName().startswith("DFFASR")]
    scan = [i for i in scannable if i.getMaster().getName().startswith("SDFH")]
    share = len(scan) / max(1, len(scannable))
    if share < settings["scan_share_min"]:
        fail(f"scan flops {len(scan)} of {len(scannable)} ({share:.3f}), at least {settings['scan_share_min']}")
    def through_buffers(net):
        """Loads of a net, with repair buffers looked through."""
        loads, nets = [], [net]
        while nets:
            current = nets.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if re.match(r"BUF|HB", inst.getMaster().getName()):
                    output = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
                    if output is not None:
                        nets.append(output)
                else:
                    loads.append(iterm)
            loads.extend(current.getBTerms())
        return loads

    chains = int(settings["scan_chains"])
    lengths = []
    seen = set()
    for chain in range(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            loads = through_buffers(net)
            following = [it for it in loads if isinstance(it, odb.dbITerm) and it.getMTerm().getName() == "SI"]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getId() in seen:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        ends = [b.getName() for b in through_buffers(net) if isinstance(b, odb.dbBTerm)] if net else []
        if f"scan_out[{chain}]" not in ends:
            fail(f"chain {chain} does not reach scan_out[{chain}] ({length} flops traced)")
        lengths.append(length)
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)}, not balanced within one flop")
    if len(seen) != len(scan):
        fail(f"{len(scan) - len(seen)} scan flops outside the chains")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    if settings["max_routing_layer"] != top_layer:
        fail(f"flow routes signals to {settings['max_routing_layer']}, limit {top_layer}")
    tech = db.getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    if not {"M1", "M2", "M8", "M9"} <= supply_layers:
        fail(f"supply grid on {sorted(supply_layers)}, rails M1 M2 and straps M8 M9 expected")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if bterm.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getRoutingLevel() > top_level:
                    fail(f"port {bterm.getName()} above {top_layer}")

    print(f"check_floorplan: core {core_width:.1f} x {core_height:.1f} um, placed utilization {utilization:.3f}, "
          f"{len(macros)} macros, pins west {sides['west']} east {sides['east']}, "
          f"{len(scan)} scan flops in {chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")
    for message in failures:
        print(f"check_floorplan: FAIL {message}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


main()
