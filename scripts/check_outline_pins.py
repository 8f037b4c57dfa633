import os
import re
import sys

import odb

UTILIZATION = 0.52                     # standard cells and macros of the synthesis at RTL freeze over the core
ASPECT = 1.3                           # core height over width
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
PORT_EDGES = [
    # port name pattern, edge, layers of that edge
    (r"mem[01]_", "west", {"M4", "M6"}),
    (r"mem[23]_", "east", {"M4", "M6"}),
    (r"lnk_", "south", {"M5", "M7"}),
    (r"", "north", {"M5", "M7"}),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP)")

failures = []


def area_um2(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/check_outline_pins.py FINAL.odb flow/settings/floorplan.tcl")
    database, settings_file = sys.argv[1:]
    if not os.path.isfile(database):
        sys.exit(f"check_outline_pins: FAIL no database {database}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, database)
    if db is None or db.getChip() is None:
        sys.exit(f"check_outline_pins: FAIL cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = area_um2(core, dbu)

    # OUTLINE
    aspect = core.dy() / core.dx()
    if abs(aspect - ASPECT) > 0.01:
        failures.append(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um has an aspect of {aspect:.3f}, not {ASPECT} north-south")
    settings = {}
    for line in open(settings_file):
        found = re.match(r"set (frozen_cell_area|core_width|core_height) ([\d.]+)", line.strip())
        if found:
            settings[found.group(1)] = float(found.group(2))
    if len(settings) != 3:
        sys.exit(f"check_outline_pins: FAIL no frozen outline in {settings_file}")
    if abs(core.dx() / dbu - settings["core_width"]) > 0.001 or abs(core.dy() / dbu - settings["core_height"]) > 0.001:
        failures.append(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, the outline fixed at RTL freeze is "
                        f"{settings['core_width']:.3f} x {settings['core_height']:.3f} um")
    synthesized = settings["frozen_cell_area"]
    starting = synthesized / core_area
    if abs(starting - UTILIZATION) > 0.005:
        failures.append(f"starting utilization {100 * starting:.1f}%, not {100 * UTILIZATION:.0f}%")

    # FINAL UTILIZATION
    # Cells, taps and macros over the core, without fill and decap.
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        placed += master.getWidth() * master.getHeight() / dbu / dbu
    final = placed / core_area

    # PINS
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, layers = next((e, l) for p, e, l in PORT_EDGES if re.match(p, name))
        bpins = list(bterm.getBPins())
        if not bpins:
            failures.append(f"port {name} has no pin")
            continue
        for bpin in bpins:
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                failures.append(f"port {name} is not placed")
                continue
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                distances = {
                    "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                }
                at = min(distances, key=distances.get)
                if distances[at] != 0:
                    failures.append(f"port {name} lies {distances[at] / dbu:.3f} um inside the {at} edge")
                if at != edge:
                    failures.append(f"port {name} on the {at} edge, planned {edge}")
                if layer not in PIN_LAYERS:
                    failures.append(f"port {name} on {layer}, outside M4 to M7")
                elif layer not in layers:
                    failures.append(f"port {name} on {layer}, planned {' or '.join(sorted(layers))} on the {edge} edge")
                counted += 1

    print(f"check_outline_pins: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um (aspect {aspect:.3f}), "
          f"starting utilization {100 * starting:.1f}%, final {100 * final:.1f}% without fill and decap")
    print(f"check_outline_pins: {counted} pin shapes checked")
    for message in failures[:40]:
        print(f"check_outline_pins: FAIL {message}")
    if len(failures) > 40:
        print(f"check_outline_pins: FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("check_outline_pins: PASS")


main()
