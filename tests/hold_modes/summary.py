#!/usr/bin/env python3
"""Summarize the hold lists of tests/hold_modes/list.tcl.

Usage: summary.py FOLDER. Reads hold_flow.txt, hold_func.txt, hold_shift.txt and
hold_capture.txt, and prints, for each sign-off mode, the endpoints below zero by pin kind
and startpoint kind; the endpoints that only the flow mode fails; and the hold that repair
must find over the three modes (for each endpoint the worst miss of any mode), with and
without the checks that the cells' unconditional timing arcs add (D in shift, SI in func and
capture). Exits 1 when a list is missing or a line does not parse.
"""
import collections
import sys

MODES = ["func", "shift", "capture"]


def read(folder, mode):
    table = {}
    with open(f"{folder}/hold_{mode}.txt") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"hold modes: hold_{mode}.txt line {number} does not parse")
            endpoint, startpoint, launch, capture, slack = fields
            table[endpoint] = (float(slack), startpoint, launch, capture)
    return table


def kind(endpoint):
    return "SRAM input" if "u_macro" in endpoint else endpoint.rsplit("/", 1)[-1]


def need(lists, endpoint, skip):
    misses = [-lists[m][endpoint][0] for m in MODES if endpoint in lists[m] and not skip(m, endpoint)]
    return max(misses, default=0.0)


def default_arc(mode, endpoint):
    pin = endpoint.rsplit("/", 1)[-1]
    return (mode == "shift" and pin == "D") or (mode != "shift" and pin == "SI")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    try:
        lists = {mode: read(folder, mode) for mode in MODES + ["flow"]}
    except OSError as error:
        sys.exit(f"hold modes: {error}")
    for mode in MODES:
        count = collections.Counter()
        total = collections.Counter()
        for endpoint, (slack, startpoint, _, _) in lists[mode].items():
            key = (kind(endpoint), "port" if "/" not in startpoint else "register")
            count[key] += 1
            total[key] += slack
        print(f"{mode}: {len(lists[mode])} endpoints below 0, TNS {sum(total.values()):.0f} ps")
        for key in sorted(count, key=lambda k: total[k]):
            print(f"  {key[0]:<10} from {key[1]:<8} {count[key]:>6} endpoints, TNS {total[key]:>9.0f} ps")
    union = set().union(*(lists[m] for m in MODES))
    only = set(lists["flow"]) - union
    print(f"flow: {len(lists['flow'])} endpoints below 0, of which {len(only)} below 0 in no sign-off mode "
          f"(TNS {sum(lists['flow'][e][0] for e in only):.0f} ps of "
          f"{sum(v[0] for v in lists['flow'].values()):.0f} ps)")
    for skip, name in ((lambda m, e: False, "every check"),
                       (default_arc, "without the unconditional D and SI arcs")):
        needs = [need(lists, e, skip) for e in union]
        print(f"hold to find, {name}: {sum(needs):.0f} ps over {sum(1 for n in needs if n > 0)} endpoints")


if __name__ == "__main__":
    main()
