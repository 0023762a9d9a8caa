#!/usr/bin/env python3
"""Timing correlation of a routed top: the flow's slack against sign-off's and flat timing's."""

import argparse
import hashlib
import math
import re
import shlex
import statistics
import sys
from pathlib import Path

SIDES = {"max": "Setup", "min": "Hold"}
MAIN = [("slow", "max"), ("fast", "min")]
OTHERS = [("fast", "max"), ("slow", "min")]
SOURCE_NAMES = {"flow": "the flow", "sign-off": "sign-off", "flat": "flat timing"}
HEADER = ["corner", "side", "check", "slack_ns", "endpoint", "startpoint"]


class Failure(Exception):
    """An input that is missing or cannot be read, or too few matches"""


def read_endpoint_file(path, corner):
    """Endpoint slacks as flow/endpoint_slacks.tcl and flat timing write them."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: missing")
    slacks = {"max": {}, "min": {}}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if len(fields) != len(HEADER) or fields[1] not in slacks:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[0] != corner:
                continue
            try:
                slack = float(fields[3])
            except ValueError:
                raise Failure(f"{path}:{number}: slack '{fields[3]}' is not a number")
            keep_worst(slacks[fields[1]], fields[4], slack, fields[2])
    if not slacks["max"] or not slacks["min"]:
        raise Failure(f"{path}: no endpoints at the {corner} corner")
    return slacks


def read_signoff(folder, mode, corner):
    """Per-endpoint slacks of sign-off's timing of one mode and corner."""
    matches = sorted(Path(folder, "timing", mode).glob(f"{corner}_*/sta.tsv"))
    if len(matches) != 1:
        raise Failure(f"{folder}: expected one timing/{mode}/{corner}_*/sta.tsv, found {len(matches)}")
    path = matches[0]
    slacks = {"max": {}, "min": {}}
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[1] not in slacks:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: slack '{fields[4]}' is not a number")
            keep_worst(slacks[fields[1]], fields[5], slack, fields[2])
    if not slacks["max"] or not slacks["min"]:
        raise Failure(f"{path}: no slack rows")
    return slacks


def keep_worst(table, name, slack, check):
    name = name.replace("\\", "")
    if name not in table or slack < table[name][0]:
        table[name] = (slack, check)


def same_layout(flow_def, signoff_folder):
    """Sign-off keeps a copy of the DEF it was given, which must be the flow's."""
    copy = Path(signoff_folder, "layout", "final.def")
    for path in (Path(flow_def), copy):
        if not path.is_file():
            raise Failure(f"{path}: missing")
    if digest(flow_def) != digest(copy):
        raise Failure(f"sign-off in {signoff_folder} timed another layout than {flow_def}")


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def read_margins(paths):
    """The flow's margins from its settings files, following their source lines."""
    values = {}
    sourced = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
    assigned = re.compile(r"^\s*set\s+(setup_margin|hold_margin|memory_hold_margin)\s+(\S+)\s*$")

    def read(path, depth):
        path = Path(path)
        if not path.is_file():
            raise Failure(f"{path}: missing")
        if depth > 8:
            raise Failure(f"{path}: settings source each other too deeply")
        for line in path.read_text().splitlines():
            found = sourced.match(line)
            if found:
                read(path.parent / found.group(1), depth + 1)
                continue
            found = assigned.match(line)
            if found:
                try:
                    values[found.group(1)] = float(found.group(2))
                except ValueError:
                    raise Failure(f"{path}: {found.group(1)} '{found.group(2)}' is not a number")

    for path in paths:
        read(path, 0)
    return values


def partition_of(name, partitions):
    """The block instance that a pin belongs to, and whether it lies inside it."""
    head, _, rest = name.partition("/")
    if head in partitions and rest:
        return head, "/" in rest
    return None, False


def ceil_10ps(value):
    picoseconds = round(value * 1000.0, 1)
    if picoseconds <= 0:
        return 0.0
    return math.ceil(picoseconds / 10.0) * 10 / 1000.0


def ns(value):
    return f"{value:+.3f}"


def literal(name):
    return f"``{name}``"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def count_by_pin(names):
    counts = {}
    for name in names:
        pin = name.rsplit("/", 1)[-1] if "/" in name else "port " + name
        pin = re.sub(r"\[\d+\]$", "[*]", pin)
        counts[pin] = counts.get(pin, 0) + 1
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    shown = ", ".join(f"{pin} {count:,}" for pin, count in ranked[:4])
    return shown + (", ..." if len(ranked) > 4 else "")


def compare(corner, side, flow, signoff, flat, partitions, args):
    """Matched endpoints of one corner and side, and what was left out."""
    top = {}
    blocks = {}
    left_out = {}
    inside = []
    for name in set(flow) | set(signoff) | set(flat):
        block, within = partition_of(name, partitions)
        if within:
            inside.append(name)
            continue
        here = {"flow": flow.get(name), "sign-off": signoff.get(name), "flat": flat.get(name)}
        if block and here["flow"] and here["sign-off"]:
            blocks[name] = here
        elif not block and all(here.values()):
            top[name] = here
        else:
            present = " and ".join(SOURCE_NAMES[source] for source, entry in here.items() if entry)
            left_out.setdefault(present, []).append(name)
    if len(top) < args.min_matched:
        raise Failure(f"{SIDES[side].lower()} at the {corner} corner: {len(top)} endpoints match between "
                      f"the three sources, fewer than {args.min_matched}")
    return top, blocks, left_out, inside


def ranked_top(top):
    rows = []
    for name, here in top.items():
        lower = min(here["sign-off"][0], here["flat"][0])
        rows.append((lower, name, here["flow"][0], here["sign-off"][0], here["flat"][0], here["sign-off"][1]))
    rows.sort()
    return rows


def report(args, margins):
    partitions = set(args.partitions)
    same_layout(args.layout, args.signoff)
    sources = {}
    for corner in ("slow", "fast"):
        sources[corner] = (read_endpoint_file(args.flow, corner),
                           read_signoff(args.signoff, args.mode, corner),
                           read_endpoint_file(Path(args.flat) / f"{args.mode}_{corner}.tsv", corner))
    used = {"max": margins["setup_margin"], "min": margins["hold_margin"]}

    summary = []
    top_tables = []
    block_summary = []
    block_tables = []
    left = []
    for corner, side in MAIN + OTHERS:
        flow, signoff, flat = (source[side] for source in sources[corner])
        top, blocks, left_out, inside = compare(corner, side, flow, signoff, flat, partitions, args)
        label = f"{SIDES[side]} at the {corner} corner"

        ranked = ranked_top(top)
        worst = ranked[:args.worst]
        differences = [flow_slack - lower for lower, _, flow_slack, _, _, _ in worst]
        largest = max(differences)
        summary.append([SIDES[side].lower(), corner, f"{len(top):,}", ns(worst[0][0]), ns(largest),
                        ns(statistics.median(differences)), f"{ceil_10ps(largest):.2f}", f"{used[side]:.2f}"])
        rows = [[literal(name), check, ns(flow_slack), ns(signoff_slack), ns(flat_slack), ns(lower),
                 ns(flow_slack - lower)]
                for lower, name, flow_slack, signoff_slack, flat_slack, check in ranked[:args.rows]]
        top_tables += [f"{label}, the {len(rows)} worst of {len(top):,} endpoints:", "",
                       simple_table(["endpoint", "check", "flow", "sign-off", "flat", "lower", "flow - lower"],
                                    rows), ""]

        if blocks:
            ordered = sorted((here["sign-off"][0], name, here["flow"][0], here["sign-off"][1])
                             for name, here in blocks.items())
            gaps = [flow_slack - signoff_slack for signoff_slack, _, flow_slack, _ in ordered[:args.worst]]
            block_summary.append([SIDES[side].lower(), corner, f"{len(blocks):,}", ns(ordered[0][0]),
                                  ns(max(gaps)), ns(statistics.median(gaps))])
            rows = [[literal(name), check, ns(flow_slack), ns(signoff_slack), ns(flow_slack - signoff_slack)]
                    for signoff_slack, name, flow_slack, check in ordered[:args.block_rows]]
            block_tables += [f"{label}, the {len(rows)} worst of {len(blocks):,} partition pins:", "",
                             simple_table(["endpoint", "check", "flow", "sign-off", "flow - sign-off"], rows), ""]

        for present, names in [("flat timing, inside the partitions", inside)] + sorted(left_out.items()):
            left.append([SIDES[side].lower(), corner, present, f"{len(names):,}", count_by_pin(names)])

    command = shlex.join(["flow/correlation.py"] + sys.argv[1:])
    out = [f"Generated by {command}", ""]
    out.append(f"Timing correlation of {args.name} in mode {args.mode}, in ns. The flow's slack is on its own "
               "extraction and constraints, and the lower slack is the lower of sign-off's and flat timing's. "
               f"Each summary row covers the {args.worst} endpoints with the lowest lower slack, and the margin "
               "needed is the largest flow minus lower among them, rounded up to 10 ps.")
    out += ["", simple_table(["check", "corner", "endpoints", "worst lower", "flow - lower, largest", "median",
                              "margin needed", "margin used"], summary), ""]
    for row, (corner, side) in zip(summary, MAIN):
        out.append(f"{SIDES[side]} at the {corner} corner: a flow margin of {row[6]} ns would keep the flow's "
                   f"slack at or below the lower one on these endpoints, and the flow used {row[7]} ns.")
    if "memory_hold_margin" in margins:
        out.append(f"At the memories' inputs the flow's hold repair keeps {margins['memory_hold_margin']:.2f} ns.")
    out.append("")
    out += top_tables
    if block_summary:
        out += ["The partitions' input pins are endpoints of the flow and of sign-off, which time the partitions "
                "by their views, while flat timing follows these paths into the partitions. They are compared "
                "between the flow and sign-off alone.", "",
                simple_table(["check", "corner", "pins", "worst sign-off", "flow - sign-off, largest", "median"],
                             block_summary), ""]
        out += block_tables
    out += ["Endpoints left out of the comparison, by the sources that time them:", "",
            simple_table(["check", "corner", "timed by", "endpoints", "pins"], left), ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="design as named in the table's title")
    parser.add_argument("--flow", required=True, help="the flow's endpoint slacks (flow/endpoint_slacks.tcl)")
    parser.add_argument("--layout", required=True, help="the flow's routed DEF, which sign-off must have timed")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the top")
    parser.add_argument("--flat", required=True, help="flat timing's endpoint slacks, a folder of MODE_CORNER.tsv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--partitions", nargs="+", required=True, help="block instances of the top")
    parser.add_argument("--settings", nargs="+", default=[], help="the flow's settings files, in the order it reads them")
    parser.add_argument("--setup-margin", type=float)
    parser.add_argument("--hold-margin", type=float)
    parser.add_argument("--rows", type=int, default=20, help="endpoints listed for each corner and side")
    parser.add_argument("--block-rows", type=int, default=10, help="partition pins listed for each")
    parser.add_argument("--worst", type=int, default=200, help="endpoints that the summary covers")
    parser.add_argument("--min-matched", type=int, default=100)
    parser.add_argument("--out", help="file for the tables, else standard output")
    args = parser.parse_args()
    if min(args.rows, args.block_rows, args.worst, args.min_matched) < 1:
        parser.error("--rows, --block-rows, --worst and --min-matched must be at least 1")

    try:
        margins = read_margins(args.settings)
        if args.setup_margin is not None:
            margins["setup_margin"] = args.setup_margin
        if args.hold_margin is not None:
            margins["hold_margin"] = args.hold_margin
        for key in ("setup_margin", "hold_margin"):
            if key not in margins:
                raise Failure(f"no {key} in the settings given, nor on the command line")
        text = report(args, margins)
    except (Failure, OSError) as error:
        print(f"CORRELATION FAIL: {error}", file=sys.stderr)
        return 1

    if args.out:
        part = Path(args.out + ".part")
        part.write_text(text)
        part.replace(args.out)
        print(f"correlation of {args.name} written to {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
