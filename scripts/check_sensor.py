#!/usr/bin/env python3
# Sensor checks on the final top

import argparse
import hashlib
import json
import os
import re
import sys

# Runs in OpenROAD's Python beside the floorplan check, whose readers it shares
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

SENSOR = "u_sensor"
SENSOR_CELL = "thermal_droop_sensor"
HALO_UM = floorplan.SENSOR_HALO_UM
KEEPOUT_LEVELS = range(1, 7)
SIZE_UM = (12.0, 16.0)
SIGNAL_PINS = 18
INPUTS = ["enable"] + [f"trim[{bit}]" for bit in range(4)]
OUTPUTS = ["temperature_valid"] + [f"temperature[{bit}]" for bit in range(10)]
SETUP_PS = 80.0
HOLD_PS = 25.0
OUTPUT_DELAY_PS = {"slow": 180.0, "typical": 120.0, "fast": 60.0}
SENSOR_CLOCK = "ring_clk"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]
PENDING_FILE = os.path.join(floorplan.ROOT, "signoff", "pending")


class Report:
    """Results, with the misses that signoff/pending lists under sensor_<key>_sfu."""

    def __init__(self):
        self.failures = 0
        self.pending = set()
        self.missed = set()
        if os.path.isfile(PENDING_FILE):
            for line in open(PENDING_FILE):
                words = line.split(None, 1)
                if words and words[0].startswith("sensor_") and ":" not in words[0]:
                    self.pending.add(words[0])

    def result(self, key, name, passed, figure):
        key = f"sensor_{key}_sfu"
        if passed:
            print(f"check_sensor: PASS {name}: {figure}", flush=True)
        elif key in self.pending:
            print(f"check_sensor: PENDING {name} ({key}): {figure}", flush=True)
            self.missed.add(key)
        else:
            print(f"check_sensor: FAIL {name} ({key}): {figure}", flush=True)
            self.failures += 1

    def stale(self, keys):
        """Pending rows of these checks under which nothing failed."""
        for key in sorted(self.pending & {f"sensor_{name}_sfu" for name in keys} - self.missed):
            print(f"check_sensor: STALE pending row {key}: nothing fails under it", flush=True)
            self.failures += 1


def stop(message):
    print(f"check_sensor: FAIL {message}", flush=True)
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def check_layout(report, def_path):
    settings = floorplan.flow_settings("sfu")
    tech, block = floorplan.load_design("sfu", def_path, settings)
    dbu = block.getDbUnitsPerMicron()
    sensor = block.findInst(SENSOR)
    if sensor is None:
        stop(f"no instance {SENSOR} in {def_path}")
    box = floorplan.rect_of(sensor.getBBox())
    halo = int(round(HALO_UM * dbu))
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    print(f"check_sensor: {SENSOR} at {box[0] / dbu:.3f}, {box[1] / dbu:.3f} um, keep-out "
          f"{(keepout[2] - keepout[0]) / dbu:.1f} x {(keepout[3] - keepout[1]) / dbu:.1f} um", flush=True)

    # Every cell outside the halo, fill and taps included
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.getName() != SENSOR and floorplan.overlaps(floorplan.rect_of(inst.getBBox()), keepout)]
    report.result("halo_cells", f"no cell in the {HALO_UM:g} um halo", not intruders,
                  f"{len(intruders)} cells" + (f": {', '.join(intruders[:5])}" if intruders else ""))

    # The sensor's own signal nets, one on each pin
    pins = [iterm for iterm in sensor.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    unconnected = [iterm.getMTerm().getName() for iterm in pins if iterm.getNet() is None]
    sensor_nets = {iterm.getNet().getName() for iterm in pins if iterm.getNet() is not None}
    report.result("signal_nets", "sensor signal nets", len(pins) == SIGNAL_PINS and len(sensor_nets) == SIGNAL_PINS and not unconnected,
                  f"{len(sensor_nets)} nets on {len(pins)} pins (plan {SIGNAL_PINS})"
                  + (f", unconnected: {', '.join(unconnected)}" if unconnected else ""))

    # No other signal wire on M1 to M6 over the sensor and its halo
    foreign = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        if net.getName() in sensor_nets:
            continue
        for level, segment in floorplan.wire_segments(net.getWire()):
            if level in KEEPOUT_LEVELS and floorplan.overlaps(segment, keepout):
                foreign.setdefault(net.getName(), set()).add(f"M{level}")
    if not routed:
        stop(f"{def_path} holds no signal routing")
    report.result("keepout_routing", "only the sensor's nets on M1 to M6 over the sensor and halo", not foreign,
                  f"{len(foreign)} other nets of {routed} routed"
                  + (": " + ", ".join(f"{name} ({' '.join(sorted(layers))})" for name, layers in sorted(foreign.items())[:5])
                     if foreign else ""))

    # The sensor is clocked by the ring clock
    clock = floorplan.clock_domain(sensor.findITerm("clk"))
    report.result("clock", "sensor clock", clock == SENSOR_CLOCK, f"clk from port {clock} (plan {SENSOR_CLOCK})")


def liberty_figures(path):
    """Setup and hold of each input, and clock-to-output of each output, in ps."""
    text = open(path).read()
    if 'time_unit : "1ps"' not in text:
        stop(f"{path}: time unit is not 1 ps")
    figures = {}
    for block in re.finditer(r"\b(pin|bus) \((\w+)\) \{(.*?)\n    \}", text, re.S):
        name, body = block.group(2), block.group(3)
        for arc in re.finditer(r"timing \(\) \{(.*?)\n      \}", body, re.S):
            arc_text = arc.group(1)
            kind = re.search(r"timing_type : (\w+);", arc_text).group(1)
            related = re.search(r'related_pin : "(\w+)";', arc_text).group(1)
            values = [float(value) for value in re.findall(r'(?:constraint|cell_rise|cell_fall) \(scalar\) \{ values \("([-0-9.]+)"\); \}',
                                                           arc_text)]
            figures.setdefault(name, {})[kind] = (related, values)
    return figures


def check_views(report, view_dir, signoff_inputs):
    lef = os.path.join(view_dir, f"{SENSOR_CELL}.lef")
    text = open(lef).read()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text)
    signal_layers = set(re.findall(r"PIN (?!VDD|VSS)\S+.*?LAYER (\w+)", text, re.S))
    supply_layers = set(re.findall(r"PIN (?:VDD|VSS)\b.*?LAYER (\w+)", text, re.S))
    shape = (float(size.group(1)), float(size.group(2))) if size else None
    report.result("abstract", "sensor abstract", shape == SIZE_UM and signal_layers == {"M4"} and supply_layers == {"M5"},
                  f"{shape} um, signal pins on {', '.join(sorted(signal_layers))}, supply on {', '.join(sorted(supply_layers))}")

    for corner, delay in OUTPUT_DELAY_PS.items():
        path = os.path.join(view_dir, f"{SENSOR_CELL}_{corner}.lib")
        figures = liberty_figures(path)
        problems = []
        for name in ("enable", "trim"):
            arcs = figures.get(name, {})
            if arcs.get("setup_rising") != ("clk", [SETUP_PS, SETUP_PS]):
                problems.append(f"{name} setup {arcs.get('setup_rising')}")
            if arcs.get("hold_rising") != ("clk", [HOLD_PS, HOLD_PS]):
                problems.append(f"{name} hold {arcs.get('hold_rising')}")
        for name in ("temperature_valid", "temperature"):
            arc = figures.get(name, {}).get("rising_edge")
            if arc != ("clk", [delay, delay]):
                problems.append(f"{name} clock to output {arc}")
        relative = os.path.relpath(path, signoff_inputs["root"])
        recorded = signoff_inputs["inputs"].get(relative)
        if recorded is None or recorded != digest(path):
            problems.append("not the view that sign-off read")
        report.result("liberty", f"sensor Liberty, {corner}", not problems,
                      f"setup {SETUP_PS:g}, hold {HOLD_PS:g}, clock to output {delay:g} ps at clk"
                      + (f"; {'; '.join(problems)}" if problems else ""))


def signoff_slacks(signoff_dir, mode, tag):
    """Worst slack of each endpoint and side, with its startpoint, from a sign-off timing report."""
    path = os.path.join(signoff_dir, "timing", mode, tag, "sta.tsv")
    if not os.path.isfile(path):
        stop(f"no sign-off timing report {path}")
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, role, slack, end, start = fields[1], fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
        if (side, end) not in found or slack < found[(side, end)][0]:
            found[(side, end)] = (slack, role, start)
    return found


def check_timing(report, signoff_dir):
    rows = []
    for mode in MODES:
        for corner in ("slow", "fast"):
            tag = CORNER_TAGS[corner]
            slacks = signoff_slacks(signoff_dir, mode, tag)

            # Enable and trim are endpoints at the sensor's own checks
            for pin in INPUTS:
                for side, check in (("max", "setup"), ("min", "hold")):
                    entry = slacks.get((side, f"{SENSOR}/{pin}"))
                    if entry is None:
                        stop(f"{mode} {tag}: no {check} slack at {SENSOR}/{pin}")
                    rows.append((pin, check, mode, corner, entry[0], "exact"))

            # Temperature and valid start paths; where the capture register's worst path starts elsewhere,
            # the sensor's own path has at least that slack
            for pin in OUTPUTS:
                start = f"{SENSOR}/{pin}"
                captures = [key for key, value in slacks.items() if value[2] == start]
                for side, check in (("max", "setup"), ("min", "hold")):
                    own = [slacks[key][0] for key in captures if key[0] == side]
                    if own:
                        rows.append((pin, check, mode, corner, min(own), "exact"))
                        continue
                    ends = {key[1] for key in captures}
                    bound = [value[0] for key, value in slacks.items() if key[0] == side and key[1] in ends]
                    if not bound:
                        stop(f"{mode} {tag}: no path from {start} in the {check} report")
                    rows.append((pin, check, mode, corner, min(bound), "at least"))

    # Worst over modes and corners for each pin and check
    worst = {}
    for pin, check, mode, corner, slack, kind in rows:
        key = (pin, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, mode, corner, kind)
    for pin in INPUTS + OUTPUTS:
        for check in ("setup", "hold"):
            slack, mode, corner, kind = worst[(pin, check)]
            requirement = {("setup", True): f"{SETUP_PS:g} ps setup", ("hold", True): f"{HOLD_PS:g} ps hold"}.get(
                (check, pin in INPUTS), f"{OUTPUT_DELAY_PS['fast']:g} to {OUTPUT_DELAY_PS['slow']:g} ps after {SENSOR_CLOCK}")
            report.result("pin_timing", f"{SENSOR}/{pin} {check}", slack >= 0,
                          f"slack {'at least ' if kind == 'at least' else ''}{slack:.1f} ps ({mode}, {corner}; {requirement})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("signoff_dir")
    parser.add_argument("--views", required=True)
    args = parser.parse_args()
    root = floorplan.ROOT

    report_path = os.path.join(args.signoff_dir, "report.json")
    if not os.path.isfile(report_path):
        stop(f"no sign-off report {report_path}")
    signoff = json.load(open(report_path))
    signoff_def = next((name for name in signoff.get("inputs", {}) if name.endswith("sfu/base/6_final.def")), None)
    print(f"check_sensor: layout {args.def_path}, sign-off run {args.signoff_dir} ({signoff.get('verdict')})", flush=True)

    report = Report()
    check_layout(report, args.def_path)
    check_views(report, args.views, {"root": root, "inputs": signoff.get("inputs", {})})
    same_layout = signoff_def is not None and os.path.isfile(os.path.join(root, signoff_def)) and \
        signoff["inputs"][signoff_def] == digest(args.def_path)
    report.result("signoff_layout", "sign-off run of this layout", same_layout, f"{signoff_def} as read by sign-off")
    check_timing(report, args.signoff_dir)
    report.stale(["halo_cells", "signal_nets", "keepout_routing", "clock", "abstract", "liberty", "signoff_layout",
                  "pin_timing"])

    if report.failures:
        print(f"check_sensor: FAIL, {report.failures} checks missed", flush=True)
        sys.exit(1)
    print("check_sensor: PASS" + (f", pending: {', '.join(sorted(report.missed))}" if report.missed else ""), flush=True)


main()
