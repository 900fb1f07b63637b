import os
import sys

import odb

# usage: openroad -python -exit compare_layout.py BASE_DATABASE FINAL_DATABASE
if len(sys.argv) < 3:
    print("fail usage: compare_layout.py BASE_DATABASE FINAL_DATABASE")
    print("COMPARE FAIL")
    sys.exit(1)
base_path, final_path = sys.argv[-2:]

# SRAMs and partitions of each level
EXPECTED_MACROS = {"stripe_channel": (6, 0), "pavonite_rce": (3, 4)}
PARTITION_MASTER = "stripe_channel"
SHOWN = 5

failed = False


def report(name, same, detail):
    global failed
    failed = failed or not same
    print(f"{'pass' if same else 'fail'} {name}: {detail}", flush=True)


def finish():
    print("COMPARE FAIL" if failed else "COMPARE PASS", flush=True)
    os._exit(1 if failed else 0)


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print("COMPARE FAIL (the comparison crashed)", flush=True)
    os._exit(1)


def load(role, path, progress):
    if not os.path.isfile(path):
        report(f"read/{role}", False, f"{path} does not exist")
        return None
    os.write(progress, f"{role} {path}\n".encode())
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        report(f"read/{role}", False, f"{path} holds no block")
    return block


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(values, units):
    return " ".join(f"{value / units:.3f}" for value in values)


def listed(items, more):
    return ", ".join(items[:SHOWN]) + (f" and {more - SHOWN} more" if more > SHOWN else "")


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(),) + rect(box))
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


def shapes_text(boxes, units):
    return "; ".join(f"{layer} {microns(corners, units)}" for layer, *corners in boxes) or "no shape"


def macros(block, partitions):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and (master.getName() == PARTITION_MASTER) == partitions:
            x, y = inst.getLocation()
            found[inst.getName()] = (master.getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


def placement_text(placement, units):
    master, x, y, orient, status = placement
    return f"{master} at {microns((x, y), units)} {orient} {status}"


def compare_macros(name, kind, base_macros, final_macros, expected, units):
    unplaced = [f"{role} {inst}" for role, found in (("base", base_macros), ("final", final_macros))
                for inst, placement in sorted(found.items()) if placement[4] in ("NONE", "UNPLACED")]
    differ = []
    for inst in sorted(set(base_macros) | set(final_macros)):
        if inst not in final_macros:
            differ.append(f"{inst} missing in final")
        elif inst not in base_macros:
            differ.append(f"{inst} only in final")
        elif base_macros[inst] != final_macros[inst]:
            differ.append(f"{inst} {placement_text(base_macros[inst], units)} in base, "
                          f"{placement_text(final_macros[inst], units)} in final")
    if len(base_macros) != expected:
        report(name, False, f"{len(base_macros)} {kind} in base where {expected} are expected")
    elif unplaced:
        report(name, False, f"{len(unplaced)} {kind} not placed: {listed(unplaced, len(unplaced))}")
    elif differ:
        report(name, False, f"{len(differ)} of {len(base_macros)} {kind} differ: {listed(differ, len(differ))}")
    else:
        statuses = ", ".join(sorted({placement[4] for placement in base_macros.values()}))
        report(name, True, f"{len(base_macros)} {kind} identical in name, master, location, orientation and status ({statuses})")


def cell_counts(block):
    placed = 0
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        total += 1
        placed += inst.isPlaced()
    return placed, total


def compare(progress):
    base = load("base", base_path, progress)
    final = load("final", final_path, progress)
    if base is None or final is None:
        finish()
    os.write(progress, b"read\n")

    # level and units
    level = base.getName()
    units = base.getDbUnitsPerMicron()
    same_level = final.getName() == level and final.getDbUnitsPerMicron() == units
    report("level", same_level and level in EXPECTED_MACROS,
           f"base {level} at {units} units per um, final {final.getName()} at {final.getDbUnitsPerMicron()}"
           + ("" if level in EXPECTED_MACROS else f", no expectations for level {level}"))
    if not same_level or level not in EXPECTED_MACROS:
        finish()

    # outlines
    for name, area in (("die", odb.dbBlock.getDieArea), ("core", odb.dbBlock.getCoreArea)):
        base_box = rect(area(base))
        final_box = rect(area(final))
        if base_box[2] <= base_box[0] or base_box[3] <= base_box[1]:
            report(f"outline/{name}", False, f"base has no {name} area")
        elif base_box != final_box:
            report(f"outline/{name}", False, f"base {microns(base_box, units)} um, final {microns(final_box, units)} um")
        else:
            report(f"outline/{name}", True, f"{microns(base_box, units)} um in both")

    # block pins
    base_pins = pin_shapes(base)
    final_pins = pin_shapes(final)
    bare = [f"{role} {pin}" for role, pins in (("base", base_pins), ("final", final_pins)) for pin in sorted(pins) if not pins[pin]]
    differ = []
    for pin in sorted(set(base_pins) | set(final_pins)):
        if pin not in final_pins:
            differ.append(f"{pin} missing in final")
        elif pin not in base_pins:
            differ.append(f"{pin} only in final")
        elif base_pins[pin] != final_pins[pin]:
            differ.append(f"{pin} {shapes_text(base_pins[pin], units)} in base, {shapes_text(final_pins[pin], units)} in final")
    shape_count = sum(len(boxes) for boxes in base_pins.values())
    if not base_pins:
        report("pins", False, "base has no block pins")
    elif bare:
        report("pins", False, f"{len(bare)} pins without a shape: {listed(bare, len(bare))}")
    elif differ:
        report("pins", False, f"{len(differ)} of {len(base_pins)} pins differ: {listed(differ, len(differ))}")
    else:
        report("pins", True, f"{len(base_pins)} pins with {shape_count} shapes identical in name, layer and rectangle")

    # macros and partitions
    sram_count, partition_count = EXPECTED_MACROS[level]
    compare_macros("macros", "SRAMs", macros(base, False), macros(final, False), sram_count, units)
    if partition_count:
        compare_macros("partitions", "partitions", macros(base, True), macros(final, True), partition_count, units)

    # standard cells, for information only
    base_placed, base_total = cell_counts(base)
    final_placed, final_total = cell_counts(final)
    print(f"info cells: base {base_placed} of {base_total} standard cells placed, final {final_placed} of {final_total} "
          f"({final_placed - base_placed:+d} placed), fill and decap not counted")
    finish()


# odb aborts the process on a damaged database, so the comparison runs in a child and this
# process gives the verdict when the child dies
progress_read, progress_write = os.pipe()
child = os.fork()
if child == 0:
    os.close(progress_read)
    sys.excepthook = crashed
    compare(progress_write)
os.close(progress_write)
_, status = os.waitpid(child, 0)
reading = os.read(progress_read, 65536).decode().splitlines()
code = os.waitstatus_to_exitcode(status)
if code in (0, 1):
    sys.exit(code)
if reading and reading[-1] == "read":
    print(f"fail compare: the comparison ended with status {code} after both databases were read")
else:
    role, path = reading[-1].split(" ", 1) if reading else ("base", base_path)
    print(f"fail read/{role}: {path} can't be read, the reader ended with status {code}")
print("COMPARE FAIL")
sys.exit(1)
