#!/usr/bin/env python3
"""Static supply drop at the sensor's supply pins, from the top's voltage report.

The sign-off command's ir check writes one NET.voltage.csv for each supply net, with the voltage of every
instance's supply pin at the workload's power. The specification bounds the drop at the thermal and droop
sensor's supply pins to 1% of the supply (doc/specification.rst, Power): on a power net the
drop is the nominal supply minus the pin's voltage, on a ground net the pin's voltage itself.

Every net's file must exist, parse in full and hold the sensor's pins; anything else fails.
"""
import argparse
import csv
import glob
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"sensor-drop: FAIL {message}")
    sys.exit(1)


def read_net(path, instance):
    """Return the sensor's pins in one voltage file, and the highest voltage of any pin on the net."""
    pins = []
    highest = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {','.join(row)}")
            highest = volts if highest is None else max(highest, volts)
            if row[0] == instance:
                pins.append((row[1], row[2], x, y, volts))
    if highest is None:
        fail(f"{path}: no pin")
    return pins, highest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", help="the sign-off run's ir folder")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets that the sensor's pins are on")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    args = parser.parse_args()

    if not os.path.isdir(args.ir_dir):
        fail(f"no ir folder {args.ir_dir}: run the sign-off command's ir check first")
    found = sorted(os.path.basename(path) for path in glob.glob(os.path.join(args.ir_dir, "*.voltage.csv")))
    print(f"sensor-drop: {args.ir_dir}: {', '.join(found) or 'no voltage report'}")

    worst = 0.0
    for net in args.nets.split(","):
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"no voltage report for {net} ({path})")
        pins, highest = read_net(path, args.instance)
        if not pins:
            fail(f"{net}: no pin of {args.instance} in {path}")
        ground = highest < args.supply / 2
        for terminal, layer, x, y, volts in pins:
            drop = volts if ground else args.supply - volts
            if drop < -1e-6:
                fail(f"{net}: {args.instance}/{terminal} at ({x}, {y}) reads {volts} V, beyond its source")
            pct = 100.0 * drop / args.supply
            worst = max(worst, pct)
            print(f"sensor-drop: {net} {args.instance}/{terminal} {layer} ({x:.2f}, {y:.2f}): "
                  f"{volts:.6f} V, drop {drop * 1000:.2f} mV ({pct:.3f}%)")
    verdict = "PASS" if worst <= args.limit_pct else "FAIL"
    print(f"sensor-drop: {verdict} sensor supply drop: worst {worst:.3f}% against {args.limit_pct}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
