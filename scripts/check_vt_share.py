#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import os
import re
import sys

LIMIT_PERCENT = 25.0
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "wand", "wor", "defparam"}


def stop(message):
    print(f"check_vt_share: ERROR {message}", flush=True)
    sys.exit(2)


def masters_of_netlist(path):
    masters = collections.Counter()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        stop(f"no instances found in {path}")
    return masters


def masters_of_def(path):
    masters = collections.Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    if declared is None:
        stop(f"no COMPONENTS section in {path}")
    if sum(masters.values()) != declared:
        stop(f"{path} declares {declared} components, {sum(masters.values())} were read")
    return masters


def read_masters(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    if path.endswith(".def"):
        return masters_of_def(path)
    if path.endswith(".v"):
        return masters_of_netlist(path)
    stop(f"{path} is neither a netlist (.v) nor a DEF")


def tally(masters):
    by_vt = collections.Counter()
    others = collections.Counter()
    for master, count in masters.items():
        match = CELL.search(master)
        if match:
            if not PHYSICAL_ONLY.match(master):
                by_vt[match.group(1)] += count
        else:
            others[master] += count
    return by_vt, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF")
    parser.add_argument("design", help="netlist (.v) or DEF of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=FILE",
                        help="count a hardened block's own cells once for each of its instances")
    arguments = parser.parse_args()

    print(f"check_vt_share: reading {arguments.design}", flush=True)
    masters = read_masters(arguments.design)
    by_vt, others = tally(masters)
    for item in arguments.partition:
        if "=" not in item:
            stop(f"--partition wants MODULE=FILE, not {item}")
        module, path = item.split("=", 1)
        copies = others.pop(module, 0)
        if not copies:
            stop(f"{arguments.design} holds no instance of {module}")
        print(f"check_vt_share: reading {path} for {copies} instances of {module}", flush=True)
        partition_vt, partition_others = tally(read_masters(path))
        for vt, count in partition_vt.items():
            by_vt[vt] += copies * count
        for master, count in partition_others.items():
            others[master] += copies * count

    total = sum(by_vt.values())
    if total == 0:
        stop("no standard cells found")
    for master, count in sorted(others.items()):
        print(f"check_vt_share: not a standard cell, left out: {master} x {count}", flush=True)
    share = 100.0 * by_vt["SL"] / total
    print("check_vt_share: cells " + ", ".join(f"{vt}VT {by_vt[vt]}" for vt in ("L", "R", "SL", "SRAM") if by_vt[vt])
          + f", {total} in all", flush=True)
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"check_vt_share: {verdict} SLVT share {share:.2f}% (limit {LIMIT_PERCENT:.0f}%)", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


main()
