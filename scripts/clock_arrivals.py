#!/usr/bin/env python3
"""Summary of clock arrivals written by scripts/clock_arrivals.tcl, and with a second file, the change from the
first to the second for each register, by module and by region tap."""
import collections
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"clock arrivals: {path} line {number} is not name arrival tap depth x y")
            rows[fields[0]] = (float(fields[1]), fields[2])
    if not rows:
        sys.exit(f"clock arrivals: {path} holds no register")
    return rows


def module(name):
    head = name.split(".")[0]
    return head if head.startswith(("u_", "g_")) else "(top's own)"


def spread(values):
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return (f"n {len(ordered)} mean {statistics.mean(ordered):.1f} min {ordered[0]:.1f} p5 {pick(0.05):.1f} "
            f"median {pick(0.5):.1f} p95 {pick(0.95):.1f} max {ordered[-1]:.1f} ps")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: clock_arrivals.py ARRIVALS [LATER_ARRIVALS]")
    first = load(sys.argv[1])
    print(f"{sys.argv[1]}: {spread([value for value, _ in first.values()])}")
    if len(sys.argv) == 2:
        return
    second = load(sys.argv[2])
    missing = sorted(set(first) ^ set(second))
    if missing:
        sys.exit(f"clock arrivals: {len(missing)} registers are in one file only, such as {missing[0]}")
    print(f"{sys.argv[2]}: {spread([value for value, _ in second.values()])}")
    change = {name: second[name][0] - first[name][0] for name in first}
    print(f"change: {spread(change.values())}, standard deviation {statistics.pstdev(change.values()):.1f} ps")
    for label, key in (("module", module), ("tap", lambda name: first[name][1])):
        groups = collections.defaultdict(list)
        for name, value in change.items():
            groups[key(name)].append(value)
        for group, values in sorted(groups.items(), key=lambda item: -len(item[1])):
            if len(values) >= 20:
                print(f"  {label} {group}: {len(values)} registers, change mean {statistics.mean(values):+.1f}, "
                      f"min {min(values):+.1f}, max {max(values):+.1f} ps")


if __name__ == "__main__":
    main()
