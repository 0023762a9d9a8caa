#!/usr/bin/env python3
"""Partition port budgets against the top's side of every placed instance"""

import argparse
import csv
import fnmatch
import sys
import tomllib


def read_config(path):
    """The configuration with the files it includes"""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    include = config.get("include")
    if include:
        base = read_config(include)
        base.setdefault("timing", {})
        for key in ("port", "clock"):
            base["timing"][key] = base["timing"].get(key, []) + config.get("timing", {}).get(key, [])
        return base
    return config


def applies(entry, port, mode):
    names = entry.get("name", [])
    names = [names] if isinstance(names, str) else names
    modes = entry.get("modes")
    return any(fnmatch.fnmatchcase(port, name) for name in names) and (modes is None or mode in modes)


def budget(entries, port, mode, period, direction):
    """(least, greatest) delay for the port and the names of the entry that
    gives them, from the first entry that has one"""
    for entry in entries:
        if not applies(entry, port, mode):
            continue
        names = entry["name"] if isinstance(entry["name"], str) else ",".join(entry["name"])
        if direction + "_ns" in entry:
            return tuple(entry[direction + "_ns"]), names
        if direction + "_pct" in entry:
            return tuple(value * period / 100.0 for value in entry[direction + "_pct"]), names
    return None, None


def uncertainty(clocks, mode):
    for entry in clocks:
        if entry.get("modes") is None or mode in entry["modes"]:
            return entry["uncertainty_ns"]
    raise ValueError("no clock uncertainty for mode %s" % mode)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--times", nargs="+", required=True, help="pin times, one file a mode")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        entries = config["timing"]["port"]
        clocks = config["timing"]["clock"]
        rows = []
        for path in args.times:
            with open(path) as handle:
                rows.extend(csv.DictReader(handle, delimiter="\t"))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("PORT BUDGETS FAIL: %s" % error)
        return 1
    if not rows:
        print("PORT BUDGETS FAIL: no pin times")
        return 1

    # Inputs: the latest arrival after the instance's mean clock arrival is
    # at most the partition's input delay, the earliest at least its least.
    # Outputs: the partition keeps its output delay, less the uncertainty,
    # so the top's setup requirement at the pin comes no earlier than
    # period - uncertainty - delay after the mean, and its hold requirement
    # no later than the hold uncertainty less the least delay.
    worst = {}
    misses = []
    untimed = set()
    for row in rows:
        port = row["pin"].split("[")[0]
        mode = row["mode"]
        period = float(row["period"])
        direction = "input" if row["direction"] == "input" else "output"
        limits, group = budget(entries, port, mode, period, direction)
        if limits is None:
            continue
        if row["early"] == "-":
            untimed.add((mode, port, row.get("note", "-")))
            continue
        mean = float(row["mean"])
        early = float(row["early"]) - mean
        late = float(row["late"]) - mean
        hold_margin, setup_margin = uncertainty(clocks, mode)
        if direction == "input":
            checks = (("late", late, limits[1] - late), ("early", early, early - limits[0]))
        else:
            checks = (("setup", late, late - (period - setup_margin - limits[1])),
                      ("hold", early, hold_margin - limits[0] - early))
        for kind, value, margin in checks:
            key = (mode, row["corner"], group, direction, kind)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, "%s/%s" % (row["instance"], row["pin"]), value)
            if margin < 0:
                misses.append("%s %s %s/%s %s %.3f ns" % (mode, row["corner"], row["instance"], row["pin"], kind, margin))

    lines = ["port budgets of the partition, from the top's side of each instance (times after the instance's mean clock arrival)",
             "%-6s %-6s %-22s %-7s %-6s %-22s %9s %9s" % ("mode", "corner", "ports", "pins", "check", "worst pin", "time", "margin")]
    for key in sorted(worst):
        mode, corner, group, direction, kind = key
        margin, pin, value = worst[key]
        lines.append("%-6s %-6s %-22s %-7s %-6s %-22s %9.3f %9.3f%s" % (
            mode, corner, group, direction, kind, pin, value, margin, "" if margin >= 0 else "  MISSED"))
    for instance in sorted({row["instance"] for row in rows}):
        count = sum(1 for miss in misses if miss.split()[2].startswith(instance + "/"))
        lines.append("%s: %d misses" % (instance, count))
    for mode, port, note in sorted(untimed):
        lines.append("%s: %s is not timed in this mode (%s)" % (mode, port, note))
    timed = sum(1 for row in rows if row["early"] != "-")
    lines.append("%d pin times over modes and corners, %d misses" % (timed, len(misses)))
    print("\n".join(lines))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + misses) + "\n")

    instances = {row["instance"] for row in rows}
    if misses:
        print("PORT BUDGETS FAIL: %d misses, such as %s" % (len(misses), misses[0]))
        return 1
    print("PORT BUDGETS PASS: %d instances" % len(instances))
    return 0


if __name__ == "__main__":
    sys.exit(main())
