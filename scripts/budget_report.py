#!/usr/bin/env python3
# Partition port budgets against flat timing

import argparse
import math
import os
import re
import sys

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def fail(message):
    print(f"budget-report: FAIL {message}", flush=True)
    sys.exit(1)


def number(text):
    return math.inf if text == "none" else float(text)


def budgets(path):
    """Port delays of the partition as read, with the clock's period and uncertainty, in ps."""
    if not os.path.isfile(path):
        fail(f"no partition constraints as read: {path}")
    text = open(path).read()
    period = re.search(r"create_clock -name clk -period (\S+)", text)
    setup = re.search(r"set_clock_uncertainty -setup (\S+) clk", text)
    hold = re.search(r"set_clock_uncertainty -hold (\S+) clk", text)
    if not (period and setup and hold):
        fail(f"{path}: no clk period or uncertainty")
    delays = {}
    for match in re.finditer(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$",
                             text, re.M):
        direction, value, side, port = match.groups()
        delays[(port, side)] = float(value)
    if not delays:
        fail(f"{path}: no port delays")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1)), delays


def pin_group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("session_dir")
    parser.add_argument("read_sdc_dir", help="the partition's constraints as read, LEVEL_MODE_CORNER.read.sdc")
    parser.add_argument("report")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = set()
    for line in open(args.pending):
        words = line.split(None, 1)
        if words and words[0].startswith("budget_") and ":" not in words[0]:
            pending.add(words[0])

    lines = []
    failures = 0
    missed = set()
    fits = {}
    for mode, corner in SESSIONS:
        path = os.path.join(args.session_dir, f"{mode}_{corner}.pins.tsv")
        if not os.path.isfile(path):
            fail(f"{mode} {corner}: no group pin figures {path}")
        # The partition's constraints as read at this corner, since its output minimums differ by corner
        period, setup_uncertainty, hold_uncertainty, delays = budgets(
            os.path.join(args.read_sdc_dir, f"lane_group_{mode}_{corner}.read.sdc"))

        references = {}
        rows = {}
        for number_, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                group, pin, count, mean, early, late = fields[1:7]
                references[group] = (pin, int(count), float(mean), float(early), float(late))
                continue
            if fields[0] != "pin" or len(fields) != 12:
                fail(f"{path}:{number_}: unparsed line")
            name, direction, leaf = fields[1:4]
            max_rise, max_fall, min_rise, min_fall, slack_max_rise, slack_max_fall, slack_min_rise, slack_min_fall = \
                [number(value) for value in fields[4:12]]
            group, port = name.split("/", 1)
            if group not in references:
                fail(f"{path}:{number_}: {name} before the reference of {group}")
            _, _, _, early, late = references[group]

            # The top's share of the cycle, counted as the partition's budget counts it, and the budget that the
            # group's own half would still meet (room), each from the edge that binds
            setup_slack = min(slack_max_rise, slack_max_fall)
            hold_slack = min(slack_min_rise, slack_min_fall)
            late_edges = [(arrival, slack) for arrival, slack in ((max_rise, slack_max_rise), (max_fall, slack_max_fall))
                          if math.isfinite(arrival) and math.isfinite(slack)]
            early_edges = [(arrival, slack) for arrival, slack in ((min_rise, slack_min_rise), (min_fall, slack_min_fall))
                           if math.isfinite(arrival) and math.isfinite(slack)]
            required = min(arrival + slack for arrival, slack in late_edges) if late_edges else None
            held = max(arrival - slack for arrival, slack in early_edges) if early_edges else None
            if direction == "input":
                top_max = max(arrival for arrival, _ in late_edges) - late if late_edges else None
                room_max = required - late if late_edges else None
                top_min = min(arrival for arrival, _ in early_edges) - early if early_edges else None
                room_min = held - early if early_edges else None
            else:
                top_max = period + late - setup_uncertainty - required if late_edges else None
                room_max = period + late - setup_uncertainty - max(arrival for arrival, _ in late_edges) if late_edges else None
                top_min = early + hold_uncertainty - held if early_edges else None
                room_min = early + hold_uncertainty - min(arrival for arrival, _ in early_edges) if early_edges else None
            budget_max = delays.get((port, "max"))
            budget_min = delays.get((port, "min"))
            if (budget_max is None or budget_min is None) and (top_max is not None or top_min is not None):
                fail(f"{mode} {corner}: {name} has timed paths but no budget in the partition's constraints")
            if budget_max is None or budget_min is None:
                continue

            key = (pin_group(port), direction, group)
            row = rows.setdefault(key, {"pins": 0, "max": None, "min": None, "setup": math.inf, "hold": math.inf,
                                        "budget_max": budget_max, "budget_min": budget_min})

            # The budgets that this pin allows: the top needs a maximum of at least its share and a minimum of at
            # most its share, and the group's own half, which the flat slack leaves, bounds them from the other side
            fit = fits.setdefault(key[:2] + (corner,), {"budget_max": budget_max, "budget_min": budget_min, "need_max": -math.inf,
                                            "room_max": math.inf, "need_min": math.inf, "room_min": -math.inf})
            if top_max is not None:
                fit["need_max"] = max(fit["need_max"], top_max)
                fit["room_max"] = min(fit["room_max"], room_max)
            if top_min is not None:
                fit["need_min"] = min(fit["need_min"], top_min)
                fit["room_min"] = max(fit["room_min"], room_min)
            row["pins"] += 1
            if top_max is not None and (row["max"] is None or top_max > row["max"]):
                row["max"] = top_max
            if top_min is not None and (row["min"] is None or top_min < row["min"]):
                row["min"] = top_min
            row["setup"] = min(row["setup"], setup_slack)
            row["hold"] = min(row["hold"], hold_slack)

        # One table for each pin group, a row for each instance
        lines.append(f"Mode {mode}, corner {corner}: clk period {period:g} ps, uncertainty {setup_uncertainty:g} ps setup "
                     f"and {hold_uncertainty:g} ps hold")
        for group, (pin, count, mean, early, late) in sorted(references.items()):
            lines.append(f"  {group}: mean clock arrival {mean:.1f} ps over {count} registers; reference {pin}, "
                         f"early {early:.1f}, late {late:.1f} ps")
        lines.append("")
        for pins, direction in sorted({(key[0], key[1]) for key in rows}):
            lines.append(f"{pins} ({direction})")
            lines.append(f"  {'Instance':<9} {'Pins':>4}  {'Budget':>7} {'Top max':>8} {'Margin':>7} {'Setup':>8}  "
                         f"{'Budget':>7} {'Top min':>8} {'Margin':>7} {'Hold':>8}  Verdict")
            for key in sorted(key for key in rows if key[0] == pins and key[1] == direction):
                row = rows[key]
                margin_max = row["budget_max"] - row["max"] if row["max"] is not None else None
                margin_min = row["min"] - row["budget_min"] if row["min"] is not None else None
                problems = [label for label, value in (("budget max", margin_max), ("budget min", margin_min),
                                                       ("setup", row["setup"]), ("hold", row["hold"]))
                            if value is not None and value < 0]
                name = "budget_" + re.sub(r"[^a-z0-9]+", "_", pins.lower()).strip("_")
                if problems and name in pending:
                    verdict = "PENDING " + name
                    missed.add(name)
                elif problems:
                    verdict = "FAIL " + ", ".join(problems)
                    failures += 1
                elif row["max"] is None and row["min"] is None:
                    verdict = "no timed path"
                else:
                    verdict = "PASS"

                def shown(value):
                    return f"{value:8.1f}" if value is not None and math.isfinite(value) else f"{'-':>8}"
                lines.append(f"  {key[2]:<9} {row['pins']:>4}  {row['budget_max']:7.0f} {shown(row['max'])} "
                             f"{shown(margin_max)[1:]} {shown(row['setup'])}  {row['budget_min']:7.0f} {shown(row['min'])} "
                             f"{shown(margin_min)[1:]} {shown(row['hold'])}  {verdict}")
            lines.append("")
        print(f"budget-report: {mode} {corner}: {len(rows)} pin groups and instances", flush=True)

    # Budgets that fit every instance and mode of the layout, at each corner
    lines.append("Budgets that the layout allows, over both modes, at each corner (ps)")
    lines.append(f"  {'Pins':<16} {'Direction':<9} {'Corner':<6} {'Max':>7} {'Allowed':>17}  {'Min':>5} {'Allowed':>17}")
    for (pins, direction, corner), fit in sorted(fits.items()):
        def allowed(low, high):
            if not math.isfinite(low) and not math.isfinite(high):
                return f"{'no path':>17}"
            if low > high:
                return f"{'none':>17}"
            return f"{low:8.1f} to {high:5.1f}" if math.isfinite(high) else f"{low:8.1f} or more"
        lines.append(f"  {pins:<16} {direction:<9} {corner:<6} {fit['budget_max']:7.0f} {allowed(fit['need_max'], fit['room_max'])}  "
                     f"{fit['budget_min']:5.0f} {allowed(fit['room_min'], fit['need_min'])}")
    lines.append("")

    for name in sorted(pending - missed):
        lines.append(f"STALE pending row {name}: nothing fails under it")
        failures += 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if failures:
        print(f"budget-report: FAIL, {failures} rows miss a budget or the flat check", flush=True)
        sys.exit(1)
    if missed:
        print(f"budget-report: PASS with {len(missed)} pending rows: {', '.join(sorted(missed))}", flush=True)
    else:
        print("budget-report: PASS, every path through a group pin meets its budget and the flat check", flush=True)


main()
