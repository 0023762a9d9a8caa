#!/usr/bin/env python3
"""Budget table of the partition's port groups in its four placed contexts"""

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_budgets import applies, budget, read_config, uncertainty  # noqa: E402

GROUPS = ("bc_*", "ro_*", "rst_n", "scan_*", "test_mode", "clk")
COLUMNS = ["mode", "corner", "instance", "pin", "direction", "early", "late", "mean", "period",
           "top_clock_early", "top_clock_late", "note"]
DIRECTIONS = {"input": "in", "output": "out"}
PIN = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")


class InputError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s is not a number: %r" % (what, text)) from None


def read_times(path, instances, corners):
    """Rows of one mode's pin times, each checked field by field"""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError("%s: the header is not that of the port-budget check" % path)
        for line, fields in enumerate(reader, start=2):
            where = "%s line %d" % (path, line)
            if len(fields) != len(COLUMNS):
                raise InputError("%s: %d fields where %d belong" % (where, len(fields), len(COLUMNS)))
            row = dict(zip(COLUMNS, fields))
            if row["corner"] not in corners:
                raise InputError("%s: corner %r is none of %s" % (where, row["corner"], " ".join(corners)))
            if row["instance"] not in instances:
                raise InputError("%s: instance %r is none of %s" % (where, row["instance"], " ".join(instances)))
            if row["direction"] not in ("input", "output"):
                raise InputError("%s: direction %r" % (where, row["direction"]))
            match = PIN.match(row["pin"])
            if not match:
                raise InputError("%s: pin name %r" % (where, row["pin"]))
            row["port"] = match.group(1)
            row["bit"] = None if match.group(2) is None else int(match.group(2))
            row["mean"] = number(row["mean"], where + " mean")
            row["period"] = number(row["period"], where + " period")
            if row["early"] == "-" and row["late"] == "-":
                if row["note"] in ("", "-"):
                    raise InputError("%s: %s is untimed without a reason" % (where, row["pin"]))
                row["timed"] = False
            else:
                row["early"] = number(row["early"], where + " early")
                row["late"] = number(row["late"], where + " late")
                row["timed"] = True
            rows.append(row)
    if not rows:
        raise InputError("%s: no pin times" % path)
    modes = {row["mode"] for row in rows}
    if len(modes) != 1:
        raise InputError("%s: holds the modes %s, where one belongs" % (path, " ".join(sorted(modes))))
    return rows


def check_contexts(rows, mode, instances, corners):
    """Every copy at every corner, with the same pins and one mean clock arrival each"""
    pins = {}
    means = {}
    for row in rows:
        context = (row["instance"], row["corner"])
        key = (row["pin"], row["direction"])
        if key in pins.setdefault(context, set()):
            raise InputError("%s: %s %s has %s twice" % (mode, *context, row["pin"]))
        pins[context].add(key)
        if abs(means.setdefault(context, row["mean"]) - row["mean"]) > 1e-6:
            raise InputError("%s: %s %s has more than one mean clock arrival" % (mode, *context))
    expected = [(instance, corner) for corner in corners for instance in instances]
    missing = [" ".join(context) for context in expected if context not in pins]
    if missing:
        raise InputError("%s: no pin times for %s" % (mode, ", ".join(missing)))
    first = pins[expected[0]]
    for context in expected[1:]:
        if pins[context] != first:
            odd = sorted(name for name, _ in first ^ pins[context])
            raise InputError("%s: %s %s and %s %s differ in pins (%s)" % (
                mode, *expected[0], *context, " ".join(odd[:4])))
    return means


def clock_period(clocks, mode):
    for entry in clocks:
        if entry.get("modes") is None or mode in entry["modes"]:
            return float(entry["period_ns"])
    raise InputError("no clock period for mode %s in the configuration" % mode)


def entry_index(entries, port, mode, direction):
    for index, entry in enumerate(entries):
        if applies(entry, port, mode) and (direction + "_ns" in entry or direction + "_pct" in entry):
            return index
    return len(entries)


def group_of(port):
    for group in GROUPS:
        if fnmatch.fnmatchcase(port, group):
            return group
    raise InputError("port %s is in none of the groups %s" % (port, " ".join(GROUPS)))


def port_list(rows):
    bits = {}
    for row in rows:
        bits.setdefault(row["port"], set())
        if row["bit"] is not None:
            bits[row["port"]].add(row["bit"])
    return " ".join(port if not found else "%s[%d:%d]" % (port, max(found), min(found))
                    for port, found in sorted(bits.items()))


def describe(contexts, instances, corners):
    """Copies and corners of a set of contexts, in words"""
    names = [instance for instance in instances if any((instance, corner) in contexts for corner in corners)]
    seen = [corner for corner in corners if any((instance, corner) in contexts for instance in instances)]
    if len(contexts) == len(instances) * len(corners):
        return "any copy at any corner"
    if len(contexts) == len(names) * len(seen):
        return "%s at %s" % (", ".join(names), " and ".join(seen))
    return ", ".join("%s %s" % context for context in sorted(contexts))


def mode_table(mode, rows, means, config, instances, corners):
    entries = config["timing"]["port"]
    period = clock_period(config["timing"]["clock"], mode)
    for row in rows:
        if abs(row["period"] - period) > 1e-3:
            raise InputError("%s: period %.4f ns in the pin times, %.4f ns in the configuration" % (
                mode, row["period"], period))
    try:
        hold_margin, setup_margin = uncertainty(config["timing"]["clock"], mode)
    except ValueError as error:
        raise InputError(str(error)) from None

    # Rows of the table: one port group, direction and budget entry each
    sets = {}
    for row in rows:
        group = group_of(row["port"])
        if group == "clk":
            raise InputError("%s: the clock pin has pin times" % mode)
        key = (GROUPS.index(group), row["direction"] != "input",
               entry_index(entries, row["port"], mode, row["direction"]))
        sets.setdefault(key, []).append(row)

    contexts = [(instance, corner) for corner in corners for instance in instances]
    lines = ["", "mode %s, period %.4f ns, setup uncertainty %.3f ns, hold uncertainty %.3f ns" % (
        mode, period, setup_margin, hold_margin)]
    head = "%-10s %-4s %-5s %-15s" % ("group", "dir", "limit", "budget")
    over = " " * len(head)
    for corner in corners:
        over += " %-*s" % (8 * len(instances) - 1, "-- %s " % corner + "-" * (8 * len(instances) - 5 - len(corner)))
        head += "".join(" %7s" % instance for instance in instances)
    head += " %8s  %-7s  %-30s %s" % ("margin", "verdict", "worst pin", "ports")
    lines += [over, head]
    notes = {}
    misses = 0

    for key in sorted(sets):
        group = GROUPS[key[0]]
        members = sets[key]
        direction = members[0]["direction"]
        limits, _ = budget(entries, members[0]["port"], mode, period, direction)
        entry = entries[key[2]] if key[2] < len(entries) else {}
        basis = entry.get(direction + "_pct")
        for row in members:
            if not row["timed"]:
                notes.setdefault((row["port"], row["note"]), set()).add((row["instance"], row["corner"]))

        for kind, side in (("max", 1), ("min", 0)):
            worst = {}
            for row in members:
                if not row["timed"]:
                    continue
                if direction == "input":
                    measured = (row["late"] if kind == "max" else row["early"]) - row["mean"]
                elif kind == "max":
                    measured = period - setup_margin - (row["late"] - row["mean"])
                else:
                    measured = hold_margin - (row["early"] - row["mean"])
                context = (row["instance"], row["corner"])
                if context not in worst or (measured > worst[context][0] if kind == "max" else measured < worst[context][0]):
                    worst[context] = (measured, row["pin"])
            if limits is None:
                shown = "none"
            elif basis:
                shown = "%.3f (%g%%)" % (limits[side], basis[side])
            else:
                shown = "%.3f" % limits[side]
            line = "%-10s %-4s %-5s %-15s" % (group if kind == "max" else "",
                                               DIRECTIONS[direction] if kind == "max" else "", kind, shown)
            line += "".join(" %7.3f" % worst[context][0] if context in worst else " untimed" for context in contexts)
            if not worst:
                line += " %8s  %-7s  %-30s" % ("untimed", "untimed", "")
            elif limits is None:
                line += " %8s  %-7s  %-30s" % ("none", "no budget", "")
            else:
                margins = {context: (limits[1] - value if kind == "max" else value - limits[0], pin)
                           for context, (value, pin) in worst.items()}
                context = min(margins, key=lambda context: margins[context][0])
                margin, pin = margins[context]
                verdict = "met" if margin >= 0 else "MISSED"
                misses += margin < 0
                line += " %8.3f  %-7s  %-30s" % (margin, verdict, "%s/%s %s" % (context[0], pin, context[1]))
            lines.append(line + " " + (port_list(members) if kind == "max" else ""))

    # The clock pin carries no budget. Its row gives each copy's mean clock
    # arrival at its flops, from which every time above counts.
    line = "%-10s %-4s %-5s %-15s" % ("clk", "in", "mean", "none")
    line += "".join(" %7.3f" % means[context] for context in contexts)
    lines.append(line + " %8s  %-7s  %-30s %s" % ("", "clock", "", "clk"))

    if notes:
        lines.append("")
        for (port, reason), where in sorted(notes.items()):
            lines.append("%s is not timed in %s: %s" % (port, describe(where, instances, corners), reason))
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--times", nargs="+", required=True, help="pin times of the port-budget check, one file a mode")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # A table that cannot be made leaves none behind, so that no older one
    # passes for it
    if os.path.exists(args.table):
        os.remove(args.table)

    try:
        try:
            config = read_config(args.config)
        except tomllib.TOMLDecodeError as error:
            raise InputError("%s: %s" % (args.config, error)) from None
        for key in ("port", "clock"):
            if not config.get("timing", {}).get(key):
                raise InputError("%s: no [[timing.%s]] entries" % (args.config, key))
        by_mode = {}
        for path in args.times:
            rows = read_times(path, args.instances, args.corners)
            mode = rows[0]["mode"]
            if mode in by_mode:
                raise InputError("%s: mode %s comes twice" % (path, mode))
            by_mode[mode] = rows
        body = []
        misses = 0
        for mode, rows in by_mode.items():
            means = check_contexts(rows, mode, args.instances, args.corners)
            lines, missed = mode_table(mode, rows, means, config, args.instances, args.corners)
            body += lines
            misses += missed
    except (OSError, KeyError, TypeError, InputError) as error:
        message = "missing %s" % error if isinstance(error, (KeyError, TypeError)) else error
        print("BUDGET TABLE FAIL: %s" % message)
        return 1

    generator = os.path.relpath(os.path.abspath(__file__))
    lines = [
        "Generated by %s from %s and %s; do not edit" % (generator, ", ".join(args.times), args.config),
        "Port budgets of acq_corr by port group, against the top's side of each placed copy",
        "",
        "Times in ns after each copy's mean clock arrival at its flops, worst pin of the row in each copy.",
        "A budget is the delay outside the partition that its constraints allow. The measured figure is",
        "the same delay as the top's side of the copy takes it: for inputs the arrival at the pin, for",
        "outputs the period less the setup uncertainty less the setup required time (max), and the hold",
        "uncertainty less the hold required time (min). Margin is budget less measured for max, measured",
        "less budget for min, worst over the copies and corners. The clk row gives the mean clock arrival",
        "itself, from the top's clock port.",
    ] + body + ["", "%d rows miss their budget" % misses]
    with open(args.table + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.table + ".part", args.table)
    print("\n".join(lines))
    print("BUDGET TABLE WRITTEN: %s" % args.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
