#!/usr/bin/env python3
# Faulty DEF files for the floorplan check

import re
import sys


def move_macro(text, name, dx_dbu):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx_dbu} {m.group(3)}{m.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"bad_def: no placed component {name}")
    return text


def move_pin(text, name, x, y):
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"bad_def: no placed pin {name}")
    return text


def route_over(text, net, layer, x0, y0, x1):
    pattern = re.compile(r"(\n    - " + re.escape(net) + r" (?:\( [^)]*\) ?)+)(\+ USE SIGNAL ;)")
    wiring = f"+ ROUTED {layer} ( {x0} {y0} ) ( {x1} * ) "
    text, count = pattern.subn(lambda m: m.group(1) + wiring + m.group(2), text, count=1)
    if count != 1:
        sys.exit(f"bad_def: no plain net {net}")
    return text


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    if kind == "macro_moved":
        # Open the first table SRAM's pin channel to 20 um
        text = move_macro(text, r"gen_lane\[0\].u_lane.u_table.u_main.u_macro", 10000)
    elif kind == "clock_pin_south":
        text = move_pin(text, "clk", 70000, 0)
    elif kind == "ring_pin_west":
        text = move_pin(text, "ring_in_valid", 20000, 194358)
    elif kind == "wire_over_sensor":
        # Route a net of the west bar straight through the sensor halo on M3
        net = re.search(r"\n    - (_\d+_) \(", text.split("\nNETS", 1)[1]).group(1)
        place = re.search(r"- u_sensor \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            sys.exit("bad_def: no placed u_sensor")
        x, y = int(place.group(1)), int(place.group(2))
        text = route_over(text, net, "M3", x - 2000, y + 8000, x + 14000)
    elif kind == "cell_in_halo":
        # Move the first filler cell of the routed top into the halo, 2 um west of the sensor
        place = re.search(r"- u_sensor \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            sys.exit("bad_def: no placed u_sensor")
        x, y = int(place.group(1)), int(place.group(2))
        pattern = re.compile(r"(\n    - FILLER_\S+ \S+ \+ (?:SOURCE DIST \+ )?(?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
        text, count = pattern.subn(lambda m: f"{m.group(1)}{x - 2000} {y + 4320}{m.group(4)}", text, count=1)
        if count != 1:
            sys.exit("bad_def: no placed filler cell")
    elif kind == "routed_wire_over_sensor":
        # Add an M3 segment across the sensor to the first routed net of the top
        place = re.search(r"- u_sensor \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            sys.exit("bad_def: no placed u_sensor")
        x, y = int(place.group(1)), int(place.group(2))
        head, nets = text.split("\nNETS", 1)
        nets, count = re.subn(r"(\n      \+ ROUTED [^\n]*\n)", lambda m: m.group(1) + f"      NEW M3 ( {x - 2000} {y + 8010} ) ( {x + 14000} * )\n",
                              nets, count=1)
        if count != 1:
            sys.exit("bad_def: no routed net")
        text = head + "\nNETS" + nets
    else:
        sys.exit(f"bad_def: unknown fault {kind}")
    open(target, "w").write(text)
    print(f"bad_def: {kind} written to {target}")


main()
