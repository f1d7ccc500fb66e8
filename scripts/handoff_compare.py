#!/usr/bin/env python3
# Hand-off timing against sign-off

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
ROLES = {"setup": "setup", "hold": "hold", "output setup": "output_setup", "output hold": "output_hold",
         "recovery": "recovery", "removal": "removal"}


def fail(message):
    print(f"handoff-timing: FAIL {message}", flush=True)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def endpoints(path, signoff):
    """Worst slack in ps and its check at each (side, endpoint)."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if signoff:
                if fields[0] != "slack":
                    continue
                if len(fields) < 6:
                    fail(f"{path}:{number}: unparsed slack line")
                side, role, slack, end = fields[1], fields[2], float(fields[4]) * 1000.0, fields[5]
            else:
                if len(fields) != 5:
                    fail(f"{path}:{number}: unparsed line")
                side, role, slack, end = fields[0], fields[1], float(fields[2]), fields[3]
            key = (side, end)
            if key not in found or slack < found[key][1]:
                found[key] = (role, slack)
    return found


def worst(found, role):
    values = [(slack, end) for (side, end), (kind, slack) in found.items() if kind == role]
    return min(values) if values else None


def item_figure(report, name):
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item.get("name") == name:
            match = re.match(r"\s*(-?[0-9.]+) ns", item.get("text", ""))
            if not match:
                fail(f"unparsed sign-off item {name}: {item.get('text')}")
            return float(match.group(1)) * 1000.0
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("signoff_dir")
    parser.add_argument("session_dir")
    parser.add_argument("--root", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--input", action="append", default=[],
                        help="a file of the hand-off's source that the sign-off run must have read, relative to the root")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff_dir, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report {report_path}")
    report = json.load(open(report_path))
    figures = report.get("figures", {})

    # The sign-off run must have read the layout and constraints that the hand-off was written from
    stale = []
    for name in args.input:
        recorded = report.get("inputs", {}).get(name)
        if recorded is None:
            stale.append(f"{name} not read by sign-off")
        elif recorded != digest(os.path.join(args.root, name)):
            stale.append(f"{name} changed since sign-off")
    if stale:
        fail(f"{args.level}: the sign-off run in {args.signoff_dir} is of other inputs: {'; '.join(stale)}")
    print(f"handoff-timing: {args.level}: sign-off run of the same inputs ({len(args.input)} files), verdict {report.get('verdict')}",
          flush=True)

    failures = 0
    rows = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            tag = CORNERS[corner]
            facts = os.path.join(args.signoff_dir, "timing", mode, tag, "sta.tsv")
            ours_path = os.path.join(args.session_dir, f"{mode}_{corner}.tsv")
            if not os.path.isfile(facts):
                fail(f"{args.level} {mode} {corner}: no sign-off timing report {facts}")
            if not os.path.isfile(ours_path):
                fail(f"{args.level} {mode} {corner}: the hand-off session left no result {ours_path}")
            theirs = endpoints(facts, True)
            ours = endpoints(ours_path, False)
            if not theirs:
                fail(f"{args.level} {mode} {corner}: no endpoint in {facts}")

            # Same endpoints, each within the tolerance
            only_theirs = sorted(set(theirs) - set(ours))
            only_ours = sorted(set(ours) - set(theirs))
            apart = sorted(((abs(ours[key][1] - theirs[key][1]), key) for key in set(ours) & set(theirs)), reverse=True)
            largest = apart[0] if apart else (0.0, ("", ""))
            off = [entry for entry in apart if entry[0] > args.tolerance]
            problems = []
            if only_theirs:
                problems.append(f"{len(only_theirs)} endpoints only at sign-off, such as {only_theirs[0][1]}")
            if only_ours:
                problems.append(f"{len(only_ours)} endpoints only in the hand-off session, such as {only_ours[0][1]}")
            if off:
                problems.append(f"{len(off)} endpoints off by more than {args.tolerance:g} ps")

            # Worst slack of each check against the sign-off figures and items
            checks = []
            for role, item in ROLES.items():
                mine = worst(ours, role)
                figure_key = f"{item}_slack_{mode}_{tag}_ns"
                if item in ("setup", "hold") and figure_key in figures:
                    reference = figures[figure_key] * 1000.0
                else:
                    reference = item_figure(report, f"{item}/{mode}/{tag}")
                if mine is None and reference is None:
                    continue
                if mine is None or reference is None:
                    problems.append(f"{item}: {'no path in the hand-off session' if mine is None else 'no sign-off figure'}")
                    continue
                difference = mine[0] - reference
                checks.append((item, reference, mine[0], difference))
                if abs(difference) > args.tolerance:
                    problems.append(f"worst {item} {mine[0]:.3f} ps against {reference:.3f} ps")
            if item_figure(report, f"setup/{mode}/{tag}") is None:
                problems.append("no setup item in the sign-off report")

            verdict = "FAIL" if problems else "PASS"
            failures += bool(problems)
            rows.append((mode, corner, checks, len(ours), largest))
            detail = ", ".join(f"{item} {mine:.3f} against {reference:.3f}" for item, reference, mine, _ in checks)
            print(f"handoff-timing: {verdict} {args.level} {mode} {corner}: {len(ours)} endpoints, largest difference "
                  f"{largest[0]:.4f} ps at {largest[1][1] or 'none'}; {detail} ps"
                  + (f"; {'; '.join(problems)}" if problems else ""), flush=True)

    if failures:
        print(f"handoff-timing: FAIL {args.level}, {failures} of {len(rows)} modes and corners off by more than "
              f"{args.tolerance:g} ps", flush=True)
        sys.exit(1)
    print(f"handoff-timing: PASS {args.level}, every endpoint of {len(rows)} modes and corners within {args.tolerance:g} ps",
          flush=True)


main()
