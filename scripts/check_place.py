#!/usr/bin/env python3
"""Placement results of rb_slice against the open items."""

import argparse
import re
import sys


def read_pending(path):
    keys = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    except FileNotFoundError:
        pass
    return keys


def find(pattern, text, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"no {name} in the log")
    return match


def check_route(path, pending, stage, judge_slack):
    failures = []
    try:
        text = open(path).read()
    except OSError as error:
        return [f"cannot read the {stage} log: {error}"]
    match = re.search(rf"^{stage}: (\d+) router violations, (\d+) nets without wires", text, re.M)
    if not match:
        return [f"no router violation count in the {stage} log"]
    print(f"check_place: {stage} ended with {match.group(1)} router violations, {match.group(2)} nets without wires")
    if match.group(1) != "0" or match.group(2) != "0":
        failures.append(f"router violations or nets without wires after {stage}")
    if not judge_slack:
        return failures
    headings = list(re.finditer(rf"^{stage}: after .*extracted, slow corner", text, re.M))
    if not headings:
        return failures + [f"no extracted timing in the {stage} log"]
    at = headings[-1].start()
    for kind, key in (("max", "route_setup_slack"), ("min", "route_hold_slack")):
        match = re.search(rf"^worst slack {kind} (\S+)", text[at:], re.M)
        if not match:
            failures.append(f"no routed worst slack {kind} in the {stage} log")
            continue
        worst = float(match.group(1))
        print(f"check_place: {stage}, worst {'setup' if kind == 'max' else 'hold'} slack {worst:.2f} ps over both corners")
        if worst < 0 and key not in pending:
            failures.append(f"routed {kind} slack {worst:.2f} ps is not listed in the open items")
        elif worst >= 0 and key in pending:
            failures.append(f"the open items list {key}, but nothing fails under it")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--place-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--route-log", help="also check the routed design for router violations")
    parser.add_argument("--final-log", help="also check the finished design for router violations and slack")
    parser.add_argument("--period", type=float, default=677.9, help="core clock period in ps")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []

    # Read both logs
    try:
        floorplan = open(args.floorplan_log).read()
        place = open(args.place_log).read()
    except OSError as error:
        print(f"check_place: FAIL cannot read a log: {error}")
        return 1

    # Check for tool errors
    for name, text in (("floorplan", floorplan), ("placement", place)):
        errors = [line for line in text.splitlines() if re.match(r"\[ERROR", line)]
        print(f"check_place: {name} log holds {len(errors)} errors")
        if errors:
            failures.append(f"{name} errors, first: {errors[0]}")

    # Check that both supplies are connected
    for net in ("VDD", "VSS"):
        if f"All shapes on net {net} are connected" in floorplan:
            print(f"check_place: supply {net} connected")
        else:
            failures.append(f"supply {net} not reported connected")

    # Check legality
    try:
        utilization = float(find(r"^Design area \S+ um\^2 (\d+)% utilization", place, "design area").group(1))
        print(f"check_place: placed utilization {utilization:.0f}%")
    except ValueError as error:
        failures.append(str(error))
    if re.search(r"DPL-0\d\d\d\].*(fail|violat)", place, re.I):
        failures.append("detailed placement reports a failure")

    # Check setup slack against the placement target
    # Placed timing must lie within 5% of the period, since the tree and routing stages repair
    # the rest and fail on any violation of their own.
    floor = -0.05 * args.period
    try:
        worst = float(find(r"^worst slack max (\S+)", place, "worst slack").group(1))
        total = float(find(r"^tns max (\S+)", place, "total negative slack").group(1))
        print(f"check_place: worst setup slack {worst:.2f} ps, total {total:.2f} ps (slow corner, ideal clocks),"
              f" target {floor:.1f} ps")
        if worst < floor:
            if "place_setup_slack" in pending:
                print(f"check_place: negative slack listed as open: {pending['place_setup_slack']}")
            else:
                failures.append(f"setup slack {worst:.2f} ps is below {floor:.1f} ps and not listed in {args.pending}")
        elif "place_setup_slack" in pending:
            failures.append(f"{args.pending} lists place_setup_slack, but nothing fails under it")
    except ValueError as error:
        failures.append(str(error))

    # Check the routed design
    if args.route_log:
        failures += check_route(args.route_log, pending, "route", judge_slack=False)
    if args.final_log:
        failures += check_route(args.final_log, pending, "eco", judge_slack=True)

    for failure in failures:
        print(f"check_place: FAIL {failure}")
    print("check_place: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
