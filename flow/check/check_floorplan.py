import os
import re
import sys

import odb

# usage: openroad -python -exit check_floorplan.py LEVEL DATABASE CONFIG
level, database_path, config_path = sys.argv[-3:]

failures = []
passes = []


def check(name, condition, detail):
    if condition:
        passes.append(f"pass {name}: {detail}")
    else:
        failures.append(f"fail {name}: {detail}")


def setting(name):
    pattern = re.compile(r"^\s*export\s+" + name + r"\s*\??=\s*(\S+)")
    with open(config_path) as config:
        for line in config:
            found = pattern.match(line)
            if found:
                return found.group(1)
    failures.append(f"fail settings: {name} is not set in {config_path}")
    return None


def um(value):
    return value / block.getDbUnitsPerMicron()


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print("FLOORPLAN CHECK FAIL (the check crashed)")
    sys.stdout.flush()
    os._exit(1)


sys.excepthook = crashed

if not os.path.exists(database_path):
    print(f"fail database: {database_path} does not exist")
    print("FLOORPLAN CHECK FAIL")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
die_width = die[2] - die[0]
die_height = die[3] - die[1]

# utilization as the specification defines it
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    if master.getName().startswith(("FILLER", "DECAP")):
        continue
    cell_area += um(master.getWidth()) * um(master.getHeight())
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = 100.0 * cell_area / (core_area - macro_area)

# placement of every instance
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placed", not unplaced, f"{len(unplaced)} unplaced instances")


def gaps_blocked(boxes):
    # every gap under 14 um between macros, or between a macro and the core edge, lies under a hard blockage
    hard = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    open_gaps = []
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        above = [b for b in boxes if b[1] >= y1 and b[0] < x1 and b[2] > x0]
        top = min([b[1] for b in above] + [core[3]])
        gap = top - y1
        if 0.3 < gap < 14.0:
            covered = any(h[1] <= y1 + 0.01 and h[3] >= top - 0.01 and h[0] <= x0 + 0.01 and h[2] >= x1 - 0.01 for h in hard)
            if not covered:
                open_gaps.append(f"{gap:.2f} um above macro {index}")
        if y0 - core[1] > 0.3 and y0 - core[1] < 14.0:
            below = [b for b in boxes if b[3] <= y0 and b[0] < x1 and b[2] > x0]
            if not below:
                covered = any(h[1] <= core[1] + 0.01 and h[3] >= y0 - 0.01 and h[0] <= x0 + 0.01 and h[2] >= x1 - 0.01 for h in hard)
                if not covered:
                    open_gaps.append(f"{y0 - core[1]:.2f} um below macro {index}")
    return open_gaps


def pin_boxes(pattern):
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not re.fullmatch(pattern, bterm.getName()):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found.append((bterm.getName(), box_um(box), box.getTechLayer().getName()))
    return found


def edge_of(box):
    x0, y0, x1, y1 = box
    if abs(x0 - die[0]) < 0.01:
        return "west"
    if abs(x1 - die[2]) < 0.01:
        return "east"
    if abs(y0 - die[1]) < 0.01:
        return "south"
    if abs(y1 - die[3]) < 0.01:
        return "north"
    return "inside"


def check_pins(name, pattern, edge, low, high, layers):
    pins = pin_boxes(pattern)
    if not pins:
        failures.append(f"fail pins/{name}: no pin matches {pattern}")
        return
    wrong = []
    for pin_name, box, layer in pins:
        if edge_of(box) != edge or layer not in layers:
            wrong.append(f"{pin_name} on {edge_of(box)} {layer}")
            continue
        position = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        if not low <= position <= high:
            wrong.append(f"{pin_name} at {position:.2f}")
    check(f"pins/{name}", not wrong,
          f"{len(pins) - len(wrong)} of {len(pins)} pins on the {edge} edge within {low:.2f} to {high:.2f} um on {'/'.join(layers)}"
          + (f"; first misplaced: {', '.join(wrong[:3])}" if wrong else ""))


if level == "stripe_channel":
    aspect = die_height / die_width
    check("outline", abs(aspect - 1.4) <= 0.03, f"{die_width:.3f} x {die_height:.3f} um, aspect 1:{aspect:.3f}")
    check("utilization", 45.0 <= utilization <= 55.0, f"{utilization:.1f}% (cells {cell_area:.1f} um2 over core less macros)")

    rams = sorted(macros, key=lambda inst: inst.getName())
    check("macros/count", len(rams) == 6 and all(inst.getMaster().getName() == "fakeram7_64x256" for inst in rams),
          f"{len(rams)} macros")
    center = (core[0] + core[2]) / 2
    wrong = []
    rows = {}
    for inst in rams:
        x0, y0, x1, y1 = box_um(inst.getBBox())
        bank = "even" if "u_even" in inst.getName() else "odd"
        column = "west" if x1 <= center else "east"
        orientation = inst.getOrient()
        expected = "MY" if bank == "even" else "R0"
        if (bank == "even") != (column == "west") or orientation != expected:
            wrong.append(f"{inst.getName()} {column} {orientation}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} status {inst.getPlacementStatus()}")
        unit = inst.getName().split("/")[0].split(".")[0]
        rows.setdefault(unit, []).append(y0)
    check("macros/orientation", not wrong and len(rams) == 6,
          "even banks west MY, odd banks east R0" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    order = sorted(rows, key=lambda unit: -min(rows[unit]))
    check("macros/rows", order == ["u_stripe_cache", "u_p_accumulator", "u_q_accumulator"],
          f"from north: {', '.join(order)}")
    open_gaps = gaps_blocked([box_um(inst.getBBox()) for inst in rams])
    check("keepouts", not open_gaps, f"{len(open_gaps)} gaps under 14 um without a hard blockage" + (f": {', '.join(open_gaps)}" if open_gaps else ""))

    check_pins("all", r".*", "west", die[1], die[1] + 100.0, ("M4", "M6"))
    check("routing_layers", setting("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')}")
    scan_inputs = pin_boxes(r"scan_in\[\d+\]")
    check("scan/ports", len({name for name, _, _ in scan_inputs}) == 4, f"{len({name for name, _, _ in scan_inputs})} scan inputs")

elif level == "pavonite_rce":
    aspect = die_height / die_width
    check("outline", 0.9 <= aspect <= 1.12, f"{die_width:.3f} x {die_height:.3f} um, aspect 1:{aspect:.3f}")
    partitions = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "stripe_channel"}
    names = ["u_channel_0", "u_channel_1", "u_channel_2", "u_channel_3"]
    check("partitions/count", sorted(partitions) == names, f"{', '.join(sorted(partitions))}")
    if sorted(partitions) == names:
        boxes = {name: box_um(partitions[name].getBBox()) for name in names}
        orient = {name: partitions[name].getOrient() for name in names}
        check("partitions/orientation",
              orient["u_channel_0"] == "MY" and orient["u_channel_2"] == "MY" and orient["u_channel_1"] == "R0" and orient["u_channel_3"] == "R0",
              f"{', '.join(f'{n} {orient[n]}' for n in names)}")
        check("partitions/quadrants",
              boxes["u_channel_0"][2] < boxes["u_channel_1"][0] and boxes["u_channel_2"][2] < boxes["u_channel_3"][0]
              and boxes["u_channel_0"][3] < boxes["u_channel_2"][1] and boxes["u_channel_1"][3] < boxes["u_channel_3"][1],
              "channel 0 lower left, 1 lower right, 2 upper left, 3 upper right")
        west = min(boxes["u_channel_0"][0], boxes["u_channel_2"][0]) - die[0]
        middle = boxes["u_channel_2"][1] - boxes["u_channel_0"][3]
        north = die[3] - max(boxes["u_channel_2"][3], boxes["u_channel_3"][3])
        south = min(boxes["u_channel_0"][1], boxes["u_channel_1"][1]) - die[1]
        east = die[2] - max(boxes["u_channel_1"][2], boxes["u_channel_3"][2])
        spine = boxes["u_channel_1"][0] - boxes["u_channel_0"][2]
        check("channels", max(west, middle, north, south, east) <= 12.0 + 1e-6,
              f"west {west:.2f}, middle {middle:.2f}, north {north:.2f}, south {south:.2f}, east {east:.2f} um (at most 12)")
        check("spine", 60.0 <= spine <= 80.0, f"spine {spine:.2f} um wide")
        spine_low = boxes["u_channel_0"][2]
        spine_high = boxes["u_channel_1"][0]
        rams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
        outside = [inst.getName() for inst in rams if not (spine_low <= box_um(inst.getBBox())[0] and box_um(inst.getBBox())[2] <= spine_high)]
        check("spine/srams", len(rams) == 3 and not outside, f"{len(rams)} SRAMs, outside the spine: {outside}")
        by_name = {inst.getName().split("/")[0]: box_um(inst.getBBox()) for inst in rams}
        if "u_volume_table" in by_name and "u_desc_queue" in by_name and "u_completion_queue" in by_name:
            check("spine/order", by_name["u_volume_table"][1] > max(by_name["u_desc_queue"][3], by_name["u_completion_queue"][3]) - 1e-6,
                  "volume table north of the descriptor and completion queues")
        else:
            failures.append(f"fail spine/order: SRAM instances found: {sorted(by_name)}")
        check_pins("axi", r"m_axi_.*", "south", spine_low, spine_high, ("M5", "M7"))
        check_pins("clock", r"core_(clk|rst_n)", "south", (spine_low + spine_high) / 2 - 10.0, (spine_low + spine_high) / 2 + 10.0, ("M5", "M7"))
        check_pins("desc", r"desc_.*", "west", boxes["u_channel_0"][3], boxes["u_channel_2"][1], ("M4", "M6"))
        check_pins("north", r"(cpl_|ahb_|fab_).*", "west", max(boxes["u_channel_2"][3], boxes["u_channel_3"][3]), die[3], ("M4", "M6"))
        check_pins("scan", r"(scan_|test_mode).*", "west", die[1], die[3], ("M4", "M6"))
    check("routing_layers", setting("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')}")
    scan_inputs = pin_boxes(r"scan_in\[\d+\]")
    check("scan/ports", len({name for name, _, _ in scan_inputs}) == 20, f"{len({name for name, _, _ in scan_inputs})} scan inputs")

else:
    failures.append(f"fail level: no floorplan rules for {level}")

# full scan: every flop of the level is a scan flop with its enable on scan_en
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
enables = set()
for inst in scan:
    term = inst.findITerm("SE")
    net = term.getNet() if term else None
    enables.add(net.getName() if net else None)
check("scan/flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops" + (f", first: {plain[:3]}" if plain else ""))
check("scan/enable", enables == {"scan_en"}, f"scan enables on nets {sorted(str(e) for e in enables)}")

for line in passes:
    print(line)
for line in failures:
    print(line)
print(f"utilization {utilization:.2f} %")
if failures:
    print(f"FLOORPLAN CHECK FAIL ({len(failures)} of {len(passes) + len(failures)} items)")
    sys.exit(1)
print(f"FLOORPLAN CHECK PASS ({len(passes)} items)")
