#!/usr/bin/env python3
"""Inputs of an equivalence job: the netlist without the scan outputs, and the job file."""

import argparse
import pathlib
import re
import shutil


def without_ports(text, top, ports):
    """The netlist with the named outputs of module top turned into wires."""
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not start:
        raise SystemExit(f"module {top} not found")
    end = text.index("endmodule", start.end())
    header, body = text[start.start():start.end()], text[start.end():end]
    for port in ports:
        header = re.sub(rf",\s*\\?{port}\b(?=\s*[,)])|\b{port}\b\s*,\s*", "", header, count=1)
        declared = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\])?)\s*{port}\s*;", re.M)
        if re.search(rf"^\s*wire\s+(\[[^\]]*\]\s*)?{port}\s*;", body, re.M):
            body = declared.sub("", body)
        else:
            body = declared.sub(rf"\1wire\2 {port};", body)
    return text[:start.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="working folder; inputs go into its in/ folder")
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    text = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(without_ports(text, args.top, args.remove))
    hints = []
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"constants: {{{constants}}}",
        "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
