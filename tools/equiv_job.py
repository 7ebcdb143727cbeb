# Equivalence job writer
"""Writes the netlist copy without the scan outputs and the eqcheck job file.

usage: equiv_job.py --netlist FINAL.v --work DIR --top T --clocks a,b --libs L.. --hints DIR
                    [--drop-port scan_out] [--const scan_en=0] [--threads 4] [--wall 1800]
Inputs go to DIR/in (one folder below the folder eqcheck runs in); the job is DIR/job.yaml.
"""
import argparse
import os
import re
import sys


def say(msg):
    print(f"equiv_job: {msg}", flush=True)


# netlist copy
def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    end = text.index(");", start.end())
    names = [p.strip() for p in text[start.end():end].split(",")]
    kept = [p for p in names if p not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equiv_job: ports {ports} not all in the port list of {top}")
    head = text[:start.end()] + ",\n    ".join(kept) + text[end:]
    body_at = start.end() + len(",\n    ".join(kept))
    body = head[body_at:]
    for port in ports:
        decl = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, n = decl.subn(r"\1wire\2" + port + ";", body, count=1)
        if n != 1:
            sys.exit(f"equiv_job: no output declaration of {port}")
    return head[:body_at] + body


# job file
def quote(items):
    return "[" + ", ".join(f"'{i}'" for i in items) + "]"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--work", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--clocks", required=True)
    ap.add_argument("--libs", nargs="+", required=True)
    ap.add_argument("--hints", required=True)
    ap.add_argument("--drop-port", action="append", default=[])
    ap.add_argument("--const", action="append", default=[])
    ap.add_argument("--golden-x", default="dont_care")
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--wall", type=int, default=1800)
    a = ap.parse_args()

    work = os.path.realpath(a.work)
    inp = os.path.join(work, "in")
    os.makedirs(inp, exist_ok=True)

    say(f"reading {a.netlist}")
    with open(a.netlist) as fh:
        text = fh.read()
    if a.drop_port:
        text = drop_ports(text, a.top, a.drop_port)
        say(f"ports {', '.join(a.drop_port)} taken off the netlist copy")
    with open(os.path.join(inp, "net.v"), "w") as fh:
        fh.write(text)
    say(f"wrote {inp}/net.v")

    hints = os.path.relpath(os.path.realpath(a.hints), work)
    if hints.startswith(".."):
        sys.exit(f"equiv_job: hints {a.hints} must lie below {work}")
    consts = ", ".join(c.replace("=", ": ") for c in a.const)
    libs = [os.path.realpath(l) for l in a.libs]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{a.top}'",
        f"verilog_design2_top: '{a.top}'",
        f"liberty_files: {quote(libs)}",
        "mode: replace",
        f"golden_x: {a.golden_x}",
        "coarse_cells: true",
        f"clock: {quote(a.clocks.split(','))}",
        "control_rule: off",
        f"hints: {quote([hints])}",
        f"threads: {a.threads}",
        f"budget_wall_s: {a.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if consts:
        lines.insert(10, f"constants: {{{consts}}}")
    with open(os.path.join(work, "job.yaml"), "w") as fh:
        fh.write("\n".join(lines) + "\n")
    say(f"wrote {work}/job.yaml")


if __name__ == "__main__":
    main()
