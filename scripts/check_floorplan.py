#!/usr/bin/env python3
# Floorplan check

import glob
import os
import re
import sys

# Runs in OpenROAD's Python (openroad -python), which has these modules
import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# The specification's starting utilization is flat, over the whole block; a group's own figure is only reported
UTILIZATION_TARGET = {"sfu": 62.0}
PENDING_FILE = os.path.join(ROOT, "signoff", "pending")

# A figure more than 3 points off the target means that the cell and macro area has moved by about 5%
# since the outline was sized, and the outline must be recomputed. Smaller moves come with every
# synthesis of a changing RTL, and resizing for them would move every pin and macro for nothing.
UTILIZATION_TOLERANCE = 3.0

# Buffers that placement, repair and the clock tree add after the floorplan, by the names they are given
ADDED_AFTER_FLOORPLAN = re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_cap|max_length|hold|"
                                   r"clkbuf|clkload|delay|place|scan_out_buffer_)\d+$")
OUTLINE_RATIO = 3.5
OUTLINE_RATIO_TOLERANCE = 0.005
CHANNEL_MAX_UM = 12.0
SENSOR_HALO_UM = 4.0
SENSOR_CENTER_TOLERANCE_UM = 0.5
CORRIDOR_MARGIN_UM = 1.0
CLOCK_PIN_TOLERANCE = 0.02
RING_EAST_SHARE = 0.1
QUEUE_PIN_CLEARANCE_UM = 4.0
MAX_SIGNAL_LAYER = {"lane_group": "M5", "sfu": "M7"}
SUPPLY_LAYERS = {"lane_group": ["M5"], "sfu": ["M8", "M9"]}
GROUP_CHAINS = 8

# A group's scan pins share its west edge with the data, because the top cannot reach M3 pins under the
# group's obstruction on the south edge; the top's scan ports are on its south edge
SCAN_EDGE = {"lane_group": "west", "sfu": "south"}
TOP_CHAINS = {"clk": list(range(32, 40)), "ring_clk": [40]}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|FILLERxp5)")
SYNC_FIRST_STAGE = re.compile(r"first_stage")


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0
        self.pending = {}
        self.matched = set()
        if os.path.isfile(PENDING_FILE):
            for line in open(PENDING_FILE):
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    self.pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    # Project rows in signoff/pending are keyed floorplan_<check>_<level>
    def key(self, name):
        return "floorplan_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + "_" + self.level

    def result(self, name, passed, figure):
        key = self.key(name)
        if passed:
            print(f"check_floorplan: PASS {name}: {figure}", flush=True)
            if key in self.pending:
                print(f"check_floorplan: STALE pending row {key}: nothing fails under it", flush=True)
                self.failures += 1
        elif key in self.pending:
            print(f"check_floorplan: PENDING {name} ({key}): {figure}", flush=True)
            self.matched.add(key)
        else:
            print(f"check_floorplan: FAIL {name} ({key}): {figure}", flush=True)
            self.failures += 1

    def info(self, name, figure):
        print(f"check_floorplan: INFO {name}: {figure}", flush=True)

    def unchecked(self, name, reason):
        print(f"check_floorplan: NOT CHECKED {name}: {reason}", flush=True)


def stop(message):
    print(f"check_floorplan: ERROR {message}", flush=True)
    sys.exit(2)


def flow_settings(level):
    path = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.isfile(path):
        stop(f"no flow settings {path}")
    values = {
        "PLATFORM_DIR": PLATFORM_DIR,
        "PROJECT_DIR": ROOT,
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "PARTITION_DIR": os.path.join(ROOT, "build", "lane_group", "results"),
    }
    fixed = set(values)
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if name in fixed:
            continue
        values[name] = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), ""), value.strip())
    return values


def load_design(level, def_path, settings):
    tech = Tech()
    tech.readLef(os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef"))
    lefs = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += settings.get("ADDITIONAL_LEFS", "").split()
    # Load the group's SRAMs at the top as well, for the flat utilization
    for name in ("fakeram_256x64", "fakeram7_256x32"):
        path = os.path.join(PLATFORM_DIR, "lef", f"{name}.lef")
        if path not in lefs:
            lefs.append(path)
    for lef in lefs:
        if not os.path.isfile(lef):
            stop(f"missing LEF {lef}")
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None:
        stop(f"{def_path} could not be read")
    declared = components_declared(def_path)
    if declared != len(block.getInsts()):
        stop(f"{def_path} declares {declared} components, {len(block.getInsts())} were read")
    if block.getName() != level:
        stop(f"{def_path} holds {block.getName()}, not {level}")
    return tech, block


def components_declared(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    stop(f"{def_path} has no COMPONENTS section")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(area, rects):
    """Rectangles of area left open by rects, on the grid of their edges."""
    xs = sorted({area[0], area[2]} | {x for rect in rects for x in (rect[0], rect[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for rect in rects for y in (rect[1], rect[3]) if area[1] < y < area[3]})
    open_cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if not any(rect[0] <= x0 and rect[2] >= x1 and rect[1] <= y0 and rect[3] >= y1 for rect in rects):
                open_cells.append(cell)
    return open_cells


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def edge_of(rect, outline, tolerance):
    edges = []
    if rect[0] - outline[0] <= tolerance:
        edges.append("west")
    if outline[2] - rect[2] <= tolerance:
        edges.append("east")
    if rect[1] - outline[1] <= tolerance:
        edges.append("south")
    if outline[3] - rect[3] <= tolerance:
        edges.append("north")
    return edges


def signal_pin_rects(inst):
    rects = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rects.append((iterm.getMTerm().getName(), rect_of(iterm.getBBox())))
    return rects


def pin_edge(inst, tolerance):
    """The one edge of a macro that holds all its signal pins."""
    box = rect_of(inst.getBBox())
    sides = None
    for _, rect in signal_pin_rects(inst):
        pin_sides = set(edge_of(rect, box, tolerance))
        sides = pin_sides if sides is None else sides & pin_sides
    if not sides or len(sides) != 1:
        return None
    return sides.pop()


def control_centroid_y(inst):
    ys = [(rect[1] + rect[3]) / 2 for name, rect in signal_pin_rects(inst)
          if re.match(r"(clk|rclk|wclk|addr_in|raddr_in|waddr_in|ce_in|we_in|ren_in|wen_in)\b", name)]
    return sum(ys) / len(ys) if ys else None


def cell_area(block, settings):
    """Core area, cell area at the floorplan start, cell area as read, and macro area."""
    dbu = block.getDbUnitsPerMicron()
    # Take the core margins as set, since the database derives its core from the rows, which stop short of the macros
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    die_setting = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if len(core) != 4 or len(die_setting) != 4:
        stop("no DIE_AREA and CORE_AREA in the flow settings")
    die = block.getDieArea()
    width = die.dx() / dbu - (core[0] - die_setting[0]) - (die_setting[2] - core[2])
    height = die.dy() / dbu - (core[1] - die_setting[1]) - (die_setting[3] - core[3])
    core_area = width * height
    start = 0.0
    added = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()) or master.getName() == "lane_group":
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif ADDED_AFTER_FLOORPLAN.match(inst.getName()):
            added += area
        else:
            start += area
    return core_area, start, start + added, macro_area


def group_content(block, group_def):
    """Cell area at the floorplan start, cell area as read, and macro area of one group, from its own DEF."""
    dbu = block.getDbUnitsPerMicron()
    db = block.getDataBase()
    areas = {}
    start = 0.0
    added = 0.0
    macro_area = 0.0
    inside = False
    with open(group_def) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            instance, name = match.groups()
            if PHYSICAL_ONLY.match(name):
                continue
            if name not in areas:
                master = db.findMaster(name)
                if master is None:
                    stop(f"{group_def} uses {name}, which no LEF defines")
                areas[name] = (master.getWidth() * master.getHeight() / dbu / dbu, master.isBlock())
            area, is_macro = areas[name]
            if is_macro:
                macro_area += area
            elif ADDED_AFTER_FLOORPLAN.match(instance):
                added += area
            else:
                start += area
    if not areas:
        stop(f"{group_def} has no components")
    return start, start + added, macro_area


def check_utilization(block, report, level, settings, group_def):
    core_area, cells, placed, macro_area = cell_area(block, settings)
    target = UTILIZATION_TARGET.get(level)
    detail = ""
    if level == "sfu":
        if not os.path.isfile(group_def):
            stop(f"no group DEF {group_def} for the flat utilization")
        copies = len([inst for inst in block.getInsts() if inst.getMaster().getName() == "lane_group"])
        group_cells, group_placed, group_macros = group_content(block, group_def)
        cells += copies * group_cells
        placed += copies * group_placed
        macro_area += copies * group_macros
        detail = f"top and {copies} groups (group content from {os.path.relpath(group_def, ROOT)}), "
    utilization = 100.0 * (cells + macro_area) / core_area
    as_read = 100.0 * (placed + macro_area) / core_area
    figure = (f"{utilization:.1f}% of a {core_area:.0f} um2 core, {detail}cells {cells:.0f} um2, "
              f"macros {macro_area:.0f} um2; {as_read:.1f}% with the buffers added since")
    if target is None:
        report.info("utilization at the floorplan start", figure)
        return
    report.result("utilization at the floorplan start", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{figure}; target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points")


def check_outline(block, report, level, settings):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    expected = [float(value) for value in settings.get("DIE_AREA", "").split()]
    actual = [microns(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    report.result("outline as set", len(expected) == 4 and all(abs(a - e) < 0.001 for a, e in zip(actual, expected)),
                  f"die {width:.3f} x {height:.3f} um, flow setting {settings.get('DIE_AREA', 'missing')}")
    if level == "sfu":
        ratio = width / height
        report.result("outline ratio", abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_RATIO_TOLERANCE,
                      f"{ratio:.4f} (target {OUTLINE_RATIO})")


def check_pins(block, report, level):
    die = rect_of(block.getDieArea())
    tolerance = block.getDbUnitsPerMicron() // 10
    width = die[2] - die[0]
    height = die[3] - die[1]
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [rect_of(pin.getBBox()) for pin in bterm.getBPins()]
        if not boxes:
            stop(f"port {bterm.getName()} has no pin shape")
        edges = edge_of(bounding(boxes), die, tolerance)
        sides[bterm.getName()] = (edges, bounding(boxes))
    if not sides:
        stop("the design has no ports")

    def on_edge(pattern, edge, label):
        names = [name for name in sides if re.match(pattern, name)]
        wrong = [name for name in names if edge not in sides[name][0]]
        report.result(f"pins {label} on the {edge} edge", bool(names) and not wrong,
                      f"{len(names) - len(wrong)} of {len(names)}" + (f", off it: {', '.join(wrong[:6])}" if wrong else ""))

    if level == "lane_group":
        on_edge(r"(in_|out_)", "west", "data")
        on_edge(r"clk$", "west", "clock")
        on_edge(r"scan_", SCAN_EDGE[level], "scan")
        if "clk" in sides:
            box = sides["clk"][1]
            middle = (box[1] + box[3]) / 2
            offset = (middle - (die[1] + die[3]) / 2) / height
            report.result("clock pin at mid-height", abs(offset) <= CLOCK_PIN_TOLERANCE,
                          f"{microns(block, middle):.2f} um on a {microns(block, height):.2f} um edge "
                          f"({100 * offset:+.1f}% of the height, limit {100 * CLOCK_PIN_TOLERANCE:.0f}%)")
    else:
        on_edge(r"(op_|res_|credit_return$)", "west", "operand, result and credit")
        on_edge(r"ring_", "north", "ring")
        ring = [sides[name][1] for name in sides if name.startswith("ring_")]
        if ring:
            west_most = min(box[0] for box in ring)
            east_share = (die[2] - west_most) / width
            report.result("ring pins near the east end", east_share <= RING_EAST_SHARE,
                          f"westmost ring pin {microns(block, die[2] - west_most):.1f} um from the east end "
                          f"(limit {100 * RING_EAST_SHARE:.0f}% of the length, {microns(block, width) * RING_EAST_SHARE:.1f} um)")
        on_edge(r"(clk|rst_n)$", "north", "main clock and reset")
        on_edge(r"scan_", SCAN_EDGE[level], "scan")


def check_group_macros(block, report):
    dbu = block.getDbUnitsPerMicron()
    tolerance = dbu // 100
    die = rect_of(block.getDieArea())
    band = (die[1] + die[3]) / 2
    srams = macros(block)
    if len(srams) != 16:
        report.result("table SRAM count", False, f"{len(srams)} (plan 16)")
    channels = []
    problems = []
    for inst in srams:
        box = rect_of(inst.getBBox())
        edge = pin_edge(inst, tolerance)
        if edge not in ("east", "west"):
            problems.append(f"{inst.getName()} pins on {edge}")
            continue
        # Find the macro across the channel in front of the pin edge
        ahead = []
        for other in srams:
            if other.getName() == inst.getName():
                continue
            other_box = rect_of(other.getBBox())
            if other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            gap = other_box[0] - box[2] if edge == "east" else box[0] - other_box[2]
            if gap >= 0:
                ahead.append((gap, other))
        if not ahead:
            problems.append(f"{inst.getName()} faces no channel")
            continue
        gap, partner = min(ahead, key=lambda item: item[0])
        facing = {"east": "west", "west": "east"}[edge]
        if pin_edge(partner, tolerance) != facing:
            problems.append(f"{inst.getName()} faces the back of {partner.getName()}")
        channels.append(microns(block, gap))
        # Control pins belong on the half towards the logic band between the rows
        centroid = control_centroid_y(inst)
        middle = (box[1] + box[3]) / 2
        if centroid is None or (centroid - middle) * (band - middle) <= 0:
            problems.append(f"{inst.getName()} turns its control pins away from the logic band")
    report.result("SRAM pin edges face their channel and the logic band", not problems and len(srams) == 16,
                  f"{len(srams) - len({p.split()[0] for p in problems})} of {len(srams)}"
                  + (f"; {'; '.join(problems[:6])}" if problems else ""))
    if channels:
        report.result("SRAM pin channels", max(channels) <= CHANNEL_MAX_UM and min(channels) > 0,
                      f"{min(channels):.3f} to {max(channels):.3f} um (at most {CHANNEL_MAX_UM} um)")


def check_top_macros(block, report):
    dbu = block.getDbUnitsPerMicron()
    tolerance = dbu // 100
    die = rect_of(block.getDieArea())
    groups = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lane_group"),
                    key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in groups]
    report.result("groups west to east", names == [f"u_group{index}" for index in range(4)], ", ".join(names))
    if len(groups) != 4:
        stop("the top needs four groups for its channel checks")
    wrong = [inst.getName() for inst in groups if inst.getOrient() != "R0"]
    report.result("groups face west (R0)", not wrong, "all R0" if not wrong else f"not R0: {', '.join(wrong)}")

    # Plain channels between groups 0 and 1 and between 2 and 3; the hub between 1 and 2
    gaps = [microns(block, groups[i + 1].getBBox().xMin() - groups[i].getBBox().xMax()) for i in range(3)]
    report.result("channel A", 0 < gaps[0] <= CHANNEL_MAX_UM, f"{gaps[0]:.3f} um (at most {CHANNEL_MAX_UM} um)")
    report.result("channel B", 0 < gaps[2] <= CHANNEL_MAX_UM, f"{gaps[2]:.3f} um (at most {CHANNEL_MAX_UM} um)")
    print(f"check_floorplan: hub {gaps[1]:.3f} um, west bar {microns(block, groups[0].getBBox().xMin() - die[0]):.3f} um, "
          f"east bar {microns(block, die[2] - groups[3].getBBox().xMax()):.3f} um", flush=True)

    # Queue SRAMs: pins face open space, away from the column partner
    queue = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeregfile_64x64"]
    obstacles = [rect_of(inst.getBBox()) for inst in macros(block)]
    sensor = block.findInst("u_sensor")
    if sensor is not None:
        halo = int(SENSOR_HALO_UM * dbu)
        box = rect_of(sensor.getBBox())
        obstacles.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    problems = []
    clearances = []
    for inst in queue:
        box = rect_of(inst.getBBox())
        edge = pin_edge(inst, tolerance)
        if edge not in ("east", "west"):
            problems.append(f"{inst.getName()} pins on {edge}")
            continue
        limit = die[2] if edge == "east" else die[0]
        clearance = abs(limit - (box[2] if edge == "east" else box[0]))
        for other in obstacles:
            if other == box or other[1] >= box[3] or other[3] <= box[1]:
                continue
            gap = other[0] - box[2] if edge == "east" else box[0] - other[2]
            if gap >= 0:
                clearance = min(clearance, gap)
        clearances.append(microns(block, clearance))
        if microns(block, clearance) < QUEUE_PIN_CLEARANCE_UM:
            problems.append(f"{inst.getName()} has {microns(block, clearance):.2f} um before its pins")
    report.result("queue SRAM pin edges face open logic area", len(queue) == 17 and not problems,
                  f"{len(queue)} SRAMs (plan 17), least clearance {min(clearances or [0]):.2f} um "
                  f"(at least {QUEUE_PIN_CLEARANCE_UM} um)" + (f"; {'; '.join(problems[:6])}" if problems else ""))
    return groups


def check_sensor(block, report, tech, groups):
    dbu = block.getDbUnitsPerMicron()
    sensor = block.findInst("u_sensor")
    if sensor is None:
        stop("no instance u_sensor")
    box = rect_of(sensor.getBBox())
    die = rect_of(block.getDieArea())
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    offset = (microns(block, center[0] - middle[0]), microns(block, center[1] - middle[1]))
    report.result("sensor at the die center", max(abs(value) for value in offset) <= SENSOR_CENTER_TOLERANCE_UM,
                  f"offset {offset[0]:+.3f}, {offset[1]:+.3f} um (limit {SENSOR_CENTER_TOLERANCE_UM} um)")
    halo = int(round(SENSOR_HALO_UM * dbu))
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    hub = (groups[1].getBBox().xMax(), groups[2].getBBox().xMin())
    report.result("sensor keep-out inside the hub", hub[0] <= keepout[0] and keepout[2] <= hub[1],
                  f"keep-out x {microns(block, keepout[0]):.3f} to {microns(block, keepout[2]):.3f} um, "
                  f"hub {microns(block, hub[0]):.3f} to {microns(block, hub[1]):.3f} um")

    # No cell in the halo
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.getName() != sensor.getName() and overlaps(rect_of(inst.getBBox()), keepout)]
    report.result("no cell in the sensor halo", not intruders,
                  f"{len(intruders)} cells in {microns(block, keepout[2] - keepout[0]):.1f} x "
                  f"{microns(block, keepout[3] - keepout[1]):.1f} um" + (f": {', '.join(intruders[:5])}" if intruders else ""))
    placement = [rect_of(blockage.getBBox()) for blockage in block.getBlockages()]
    report.result("placement blockage over the halo", not uncovered(keepout, placement),
                  f"{len(placement)} placement blockages")

    # Routing blockage on M1 to M6, open only in the corridor over the pin row: on M5 up to the halo's edge,
    # on M4 along the pin row alone, so that no other net crosses the corridor east to west
    pins = [rect for _, rect in signal_pin_rects(sensor)]
    pin_span = bounding(pins)
    margin = int(round(CORRIDOR_MARGIN_UM * dbu))
    obstructions = {}
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        obstructions.setdefault(layer.getName(), []).append(rect_of(obstruction.getBBox()))
    for name in ("M1", "M2", "M3", "M4", "M5", "M6"):
        rects = [rect for rect in obstructions.get(name, []) if overlaps(rect, keepout)]
        holes = uncovered(keepout, rects)
        if name in ("M4", "M5"):
            if not holes:
                report.result(f"sensor routing blockage on {name}", False, "no corridor over the pin row")
                continue
            corridor = bounding(holes)
            solid = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes) == (corridor[2] - corridor[0]) * (corridor[3] - corridor[1])
            reaches_pins = corridor[0] <= pin_span[0] and corridor[2] >= pin_span[2] and corridor[1] <= pin_span[1]
            if name == "M5":
                to_edge = corridor[3] == keepout[3]
            else:
                to_edge = corridor[3] <= pin_span[3] + int(round(0.5 * dbu))
            narrow = corridor[0] >= pin_span[0] - margin - 1 and corridor[2] <= pin_span[2] + margin + 1
            report.result(f"sensor routing blockage on {name}", solid and reaches_pins and to_edge and narrow,
                          f"corridor x {microns(block, corridor[0]):.3f} to {microns(block, corridor[2]):.3f} um, "
                          f"y {microns(block, corridor[1]):.3f} to {microns(block, corridor[3]):.3f} um, "
                          f"pin row x {microns(block, pin_span[0]):.3f} to {microns(block, pin_span[2]):.3f} um "
                          f"(margin at most {CORRIDOR_MARGIN_UM} um)")
        else:
            open_area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes) / dbu / dbu
            report.result(f"sensor routing blockage on {name}", not holes, f"{open_area:.3f} um2 of sensor and halo open")
    return keepout


def check_layers(block, report, level, settings, tech, keepout):
    top = MAX_SIGNAL_LAYER[level]
    report.result("signal layers in the flow settings", settings.get("MAX_ROUTING_LAYER") == top,
                  f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER "
                  f"{settings.get('MAX_ROUTING_LAYER')} (plan M1 to {top})")
    top_level = tech.getDB().getTech().findLayer(top).getRoutingLevel()

    # Ports
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    high.append(bterm.getName())
    report.result(f"port pins at or below {top}", not high, f"{len(high)} above" + (f": {', '.join(high[:5])}" if high else ""))

    # Supply layers
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    if not supply_layers:
        report.unchecked("supply layers", "the DEF holds no supply wires")
    else:
        expected = SUPPLY_LAYERS[level]
        levels = [tech.getDB().getTech().findLayer(name).getRoutingLevel() for name in supply_layers
                  if tech.getDB().getTech().findLayer(name).getRoutingLevel() > 0]
        highest = max(levels) if levels else 0
        ok = all(name in supply_layers for name in expected)
        if level == "lane_group":
            ok = ok and highest <= top_level
        report.result("supply layers", ok, f"{', '.join(sorted(supply_layers))} (plan {', '.join(expected)}"
                      + (", nothing above M5)" if level == "lane_group" else ")"))

    # Signal wires, once routed
    routed = 0
    high_nets = []
    halo_nets = set()
    sensor_nets = set()
    if keepout is not None:
        sensor = block.findInst("u_sensor")
        sensor_nets = {iterm.getNet().getName() for iterm in sensor.getITerms()
                       if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        segments = wire_segments(net.getWire())
        if any(level > top_level for level, _ in segments):
            high_nets.append(net.getName())
        if keepout is not None and net.getName() not in sensor_nets:
            if any(1 <= level <= 6 and overlaps(segment, keepout) for level, segment in segments):
                halo_nets.add(net.getName())
    if not routed:
        report.unchecked("signal wires", "the DEF holds no routing")
        return
    report.result(f"signal wires at or below {top}", not high_nets,
                  f"{len(high_nets)} of {routed} routed nets above" + (f": {', '.join(high_nets[:5])}" if high_nets else ""))
    if keepout is not None:
        report.result("only sensor nets in the keep-out", not halo_nets,
                      f"{len(halo_nets)} other nets on M1 to M6, {len(sensor_nets)} sensor nets"
                      + (f": {', '.join(sorted(halo_nets)[:5])}" if halo_nets else ""))


def wire_segments(wire):
    """Routing level and box of each wire segment and patch, from the wire's encoding."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    layer = None
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and layer is not None:
                box = (min(previous[0], point[0]), min(previous[1], point[1]),
                       max(previous[0], point[0]) + 1, max(previous[1], point[1]) + 1)
                segments.append((layer.getRoutingLevel(), box))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            layer = top if layer is None or bottom.getName() == layer.getName() else bottom
            if previous is not None:
                box = (previous[0], previous[1], previous[0] + 1, previous[1] + 1)
                segments.append((bottom.getRoutingLevel(), box))
                segments.append((top.getRoutingLevel(), box))
        elif opcode == odb.dbWireDecoder.RECT and previous is not None and layer is not None:
            # Python cannot read a patch's offsets, so take a 0.1 um square around its point instead
            pad = wire.getBlock().getDbUnitsPerMicron() // 20
            box = (previous[0] - pad, previous[1] - pad, previous[0] + pad, previous[1] + pad)
            segments.append((layer.getRoutingLevel(), box))
        opcode = decoder.next()
    return segments


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def is_scan_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("SE") is not None


def chain_successors(net):
    """Scan inputs and output ports that a chain net reaches, through buffers and inverters."""
    found = []
    nets = [net]
    seen = {net.getName()}
    for _ in range(16):
        following = []
        for current in nets:
            found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SI" or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
                    found.append(("pin", iterm))
                elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    output = inst.findITerm("Y").getNet()
                    if output is not None and output.getName() not in seen:
                        seen.add(output.getName())
                        following.append(output)
        nets = following
        if not nets:
            break
    return found


# The pin by which each chain enters a block, through any buffers on the way
ENTERED_PIN = {}


def follow_chain(block, start_net):
    """Scan cells from a scan-in net to the port that ends the chain."""
    order = []
    net = start_net
    seen = set()
    for _ in range(200000):
        if net is None:
            return order, None, "open net"
        found = chain_successors(net)
        if len(found) != 1:
            return order, None, f"net {net.getName()} leads to {len(found)} scan inputs or ports"
        kind, item = found[0]
        if kind == "port":
            return order, item, None
        inst = item.getInst()
        if inst.getName() in seen:
            return order, None, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        order.append(inst)
        ENTERED_PIN[inst.getName()] = item.getMTerm().getName()
        if inst.getMaster().isBlock():
            net = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
        else:
            net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
    return order, None, "chain too long"


def second_stage_of(inst):
    """The register that a synchronizer's first stage loads, through buffers or inverters."""
    nets = [(inst.findITerm("QN") or inst.findITerm("Q")).getNet()]
    for _ in range(4):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                reader = iterm.getInst()
                if reader.getName() == inst.getName() or not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "D":
                    return reader
                if re.match(r"(BUF|INV|HB)", reader.getMaster().getName()):
                    following.append(reader.findITerm("Y").getNet())
        nets = following
    return None


def check_scan(block, report, level):
    die = rect_of(block.getDieArea())
    tolerance = block.getDbUnitsPerMicron() // 10
    scan_ins = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                      key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report.unchecked("scan chains", f"not stitched yet ({len(flops)} scan flops, {len(scan_ins)} chains planned)")
        return
    expected = GROUP_CHAINS if level == "lane_group" else 41
    report.result("scan chain count", len(scan_ins) == expected, f"{len(scan_ins)} (plan {expected})")

    covered = set()
    problems = []
    lengths = []
    groups = {}
    for bterm in scan_ins:
        index = int(re.search(r"\d+", bterm.getName()).group())
        order, end, error = follow_chain(block, bterm.getNet())
        label = f"chain {index}"
        if error:
            problems.append(f"{label}: {error}")
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"{label} ends at {end}")
        end_box = bounding([rect_of(pin.getBBox()) for pin in block.findBTerm(end).getBPins()])
        if SCAN_EDGE[level] not in edge_of(end_box, die, tolerance):
            problems.append(f"{label} ends off the {SCAN_EDGE[level]} edge")
        blocks = [inst for inst in order if inst.getMaster().isBlock()]
        cells = [inst for inst in order if not inst.getMaster().isBlock()]
        if level == "sfu" and index < 32:
            group = f"u_group{index // 8}"
            pin = f"scan_in[{index % 8}]"
            if [inst.getName() for inst in blocks] != [group] or cells:
                problems.append(f"{label} passes {', '.join(i.getName() for i in order[:3])}, not {group} alone")
            elif ENTERED_PIN.get(group) != pin:
                problems.append(f"{label} enters {group} on {ENTERED_PIN.get(group)}, not {pin}")
            groups.setdefault(group, 0)
            groups[group] += 1
            continue
        if blocks:
            problems.append(f"{label} passes {blocks[0].getName()}")
        domains = {clock_domain(inst.findITerm("CLK")) for inst in cells}
        if None in domains:
            problems.append(f"{label}: a clock pin leads to no clock port")
        if len(domains) > 1:
            problems.append(f"{label} crosses the clock domains {', '.join(sorted(str(d) for d in domains))}")
        if level == "sfu":
            wanted = next(domain for domain, chains in TOP_CHAINS.items() if index in chains)
            if domains != {wanted}:
                problems.append(f"{label} is on {', '.join(sorted(str(d) for d in domains))}, not {wanted}")
        # A synchronizer's first stage is followed by its own second stage, never by the chain's end
        for position, inst in enumerate(cells):
            if not SYNC_FIRST_STAGE.search(inst.getName()):
                continue
            if position == len(cells) - 1:
                problems.append(f"{label} ends on the first stage {inst.getName()}")
            elif cells[position + 1].getName() != getattr(second_stage_of(inst), "getName", lambda: None)():
                problems.append(f"{label}: first stage {inst.getName()} is not followed by its second stage")
        covered.update(inst.getName() for inst in cells)
        lengths.append(len(cells))
    missing = [inst.getName() for inst in flops if inst.getName() not in covered]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    figure = f"{len(covered)} flops"
    if lengths:
        figure += f", chain lengths {min(lengths)} to {max(lengths)}"
    if groups:
        figure += ", group chains " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items()))
    report.result("scan chains (one domain each, end on the scan edge, no first stage last)", not problems,
                  figure + (f"; {'; '.join(problems[:6])}" if problems else ""))


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in MAX_SIGNAL_LAYER:
        stop("usage: openroad -python -no_init -exit check_floorplan.py lane_group|sfu DEF [GROUP_DEF]")
    level, def_path = sys.argv[1], os.path.abspath(sys.argv[2])
    group_def = os.path.abspath(sys.argv[3]) if len(sys.argv) > 3 else \
        os.path.join(ROOT, "build", "lane_group", "images", os.path.basename(def_path))
    if not os.path.isfile(def_path):
        stop(f"no DEF {def_path}")
    settings = flow_settings(level)
    print(f"check_floorplan: {level} from {def_path}", flush=True)
    tech, block = load_design(level, def_path, settings)
    print(f"check_floorplan: {len(block.getInsts())} instances, {len(block.getNets())} nets", flush=True)

    report = Report(level)
    check_outline(block, report, level, settings)
    check_utilization(block, report, level, settings, group_def)
    check_pins(block, report, level)
    keepout = None
    if level == "lane_group":
        check_group_macros(block, report)
    else:
        groups = check_top_macros(block, report)
        keepout = check_sensor(block, report, tech, groups)
    check_layers(block, report, level, settings, tech, keepout)
    check_scan(block, report, level)

    if report.failures:
        print(f"check_floorplan: FAIL {level}, {report.failures} checks missed", flush=True)
        sys.exit(1)
    print(f"check_floorplan: PASS {level}", flush=True)


if __name__ == "__main__":
    main()
