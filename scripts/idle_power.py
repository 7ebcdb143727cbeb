#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import re
from pathlib import Path

from check_common import (CheckFailed, fill_template, macro_models, main_guard, need_file, prepare_cell_models,
                          run_logged, write_file_list)

LIMIT_PERCENT = 15.0
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def dut_instance(bench_text, top):
    match = re.search(rf"^\s*{top}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", bench_text, flags=re.M | re.S)
    if not match:
        raise CheckFailed(f"no instance of {top} in the bench")
    return match.group(1)


def wrapper_text(bench_module, instance, vcd_path, trigger, start_ns, window_ns):
    """A top that holds the bench and dumps the design under test over one window."""
    if trigger:
        wait = f"    wait (bench.{instance}.{trigger} === 1'b1);\n    #{start_ns};"
    else:
        wait = f"    #{start_ns};"
    return f"""// Activity window, generated
`timescale 1ns/1ps
module activity_top;
  {bench_module} bench ();

  initial begin
{wait}
    $display("ACTIVITY window from %0t", $time);
    $dumpfile("{vcd_path}");
    $dumpvars(0, bench.{instance});
    #{window_ns};
    $display("ACTIVITY window closed at %0t", $time);
    $finish;
  end
endmodule
"""


def bench_support(bench):
    """Packages and classes that the main bench imports: the design package, then tb/ packages first."""
    folder = bench.parent
    others = sorted(path for path in folder.glob("*.sv") if path != bench)
    packages = [path for path in others if "pkg" in path.name]
    design_package = [path for path in (Path("rtl") / "xct_pkg.sv",) if path.is_file()]
    return design_package + packages + [path for path in others if path not in packages]


def simulate(check, options, name, bench, bench_module, args, trigger, start_ns, models):
    out = Path(options.out) / name
    out.mkdir(parents=True, exist_ok=True)
    instance = dut_instance(bench.read_text(errors="replace"), options.top)
    vcd = (out / "activity.vcd").resolve()
    if vcd.exists():
        vcd.unlink()
    wrapper = out / "activity_top.sv"
    wrapper.write_text(wrapper_text(bench_module, instance, vcd, trigger, start_ns, options.window_ns))
    support = bench_support(bench) if bench.resolve() == Path(options.full_bench).resolve() else []
    if support:
        check.say(f"{name}: bench support files {', '.join(path.name for path in support)}")
    files = write_file_list(out / "files.f", models + [options.netlist] + support + [bench, wrapper])
    command = fill_template(options.simulator, top="activity_top", files=files, args=args)
    log = run_logged(check, command, out / "simulation.log", options.timeout)
    opened = re.search(r"ACTIVITY window from (\d+)", log)
    closed = re.search(r"ACTIVITY window closed at (\d+)", log)
    if not opened or not vcd.exists():
        raise CheckFailed(f"{name}: the activity window never opened, see {out / 'simulation.log'}")
    if not closed:
        check.say(f"{name}: the bench ended inside the window")
    check.say(f"{name}: {vcd} ({vcd.stat().st_size / 1e6:.1f} MB)")
    return vcd, f"activity_top/bench/{instance}"


def typical_libraries(platform):
    folder = Path(platform) / "lib" / "NLDM"
    libraries = sorted(path for path in folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                       if "SRAM" not in path.name and "FAKE" not in path.name)
    if len(libraries) != 15:
        raise CheckFailed(f"expected 15 typical standard-cell libraries under {folder}, found {len(libraries)}")
    for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"):
        libraries.append(need_file(folder / f"{name}.lib", "SRAM Liberty"))
    return libraries


def power_of(check, options, name, vcd, scope, libraries):
    out = Path(options.out) / name
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(str(path) for path in libraries),
        "POWER_NETLIST": str(Path(options.netlist).resolve()),
        "POWER_TOP": options.top,
        "POWER_SPEF": options.spef if options.spef == "none" else str(Path(options.spef).resolve()),
        "POWER_SCOPE": scope,
        "POWER_VCD": str(vcd),
    })
    os.environ.update(environment)
    script = Path(__file__).with_name("idle_power.tcl").resolve()
    log = run_logged(check, f"{options.sta} {script}", out / "power.log", options.timeout)

    # Read the group rows of the power table
    groups = {}
    counts = {}
    for line in log.splitlines():
        words = line.split()
        if words and words[0] in POWER_GROUPS and len(words) >= 5:
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                raise CheckFailed(f"{name}: unparsed power row: {line.strip()}")
        match = re.match(r"^\s*(vcd|unannotated)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Total") if group not in groups]
    if missing or "POWER_REPORT_END" not in log:
        raise CheckFailed(f"{name}: no power rows for {', '.join(missing) or 'the end marker'}, see {out / 'power.log'}")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    check.say(f"{name}: standard cells {cells * 1e3:.4f} mW (sequential {groups['Sequential'] * 1e3:.4f}, "
              f"combinational {groups['Combinational'] * 1e3:.4f}, clock {groups['Clock'] * 1e3:.4f}), "
              f"SRAM estimate {groups['Macro'] * 1e3:.4f} mW")
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckFailed(f"{name}: no activity annotation counts, see {out / 'power.log'}")
    if counts["vcd"] == 0:
        raise CheckFailed(f"{name}: no pin took its activity from {vcd} (scope {scope})")
    share = 100.0 * counts["vcd"] / (counts["vcd"] + counts["unannotated"])
    check.say(f"{name}: {counts['vcd']} pins annotated from the activity file ({share:.1f}%)")
    return cells, groups["Macro"]


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="routed SPEF, or none for a stand-in without parasitics")
    parser.add_argument("--top", default="upwind_xct")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--sta", required=True, help="command that runs an OpenSTA Tcl script")
    parser.add_argument("--full-bench", default="tb/upwind_xct_tb.sv")
    parser.add_argument("--full-module", default="upwind_xct_tb")
    parser.add_argument("--full-args", default="+test=workload")
    parser.add_argument("--idle-bench", default="tests/idle_tb.sv")
    parser.add_argument("--start-ns", type=float, default=200.0)
    parser.add_argument("--window-ns", type=float, default=2000.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    options = parser.parse_args()

    # Check the inputs
    need_file(options.netlist, "final netlist")
    if options.spef != "none":
        need_file(options.spef, "routed SPEF")
    else:
        check.say("note: no SPEF given, so wire capacitance is left out (stand-in runs only)")
    full_bench = need_file(options.full_bench, "full-load bench")
    libraries = typical_libraries(options.platform)
    models = prepare_cell_models(options.platform, Path(options.out) / "cells") + macro_models(options.platform)

    # Choose the idle run: the main bench's own if it has one
    if re.search(r'"idle"', full_bench.read_text(errors="replace")):
        idle_bench, idle_module, idle_args = full_bench, options.full_module, "+test=idle"
        check.say(f"idle run: {full_bench} +test=idle")
    else:
        idle_bench, idle_module, idle_args = need_file(options.idle_bench, "idle bench"), "idle_tb", "+test=idle"
        check.say(f"idle run: {idle_bench}, because {full_bench} has no idle test")

    # Simulate both workloads and measure their power
    full_vcd, full_scope = simulate(check, options, "full", full_bench, options.full_module, options.full_args,
                                    "mb_tvalid", options.start_ns, models)
    idle_vcd, idle_scope = simulate(check, options, "idle", idle_bench, idle_module, idle_args,
                                    None, options.start_ns + 100.0, models)
    full_cells, full_macro = power_of(check, options, "full", full_vcd, full_scope, libraries)
    idle_cells, idle_macro = power_of(check, options, "idle", idle_vcd, idle_scope, libraries)
    if full_cells <= 0.0:
        raise CheckFailed("full-load standard-cell power is zero")

    # Compare
    share = 100.0 * idle_cells / full_cells
    print(f"{'run':<6} {'std cells mW':>14} {'SRAM mW (estimate)':>20}")
    print(f"{'full':<6} {full_cells * 1e3:>14.4f} {full_macro * 1e3:>20.4f}")
    print(f"{'idle':<6} {idle_cells * 1e3:>14.4f} {idle_macro * 1e3:>20.4f}")
    print("note: SRAM figures come from the fakeram abstract Liberty models and are estimates; "
          "the check compares standard cells only")
    print(f"idle share of full load: {share:.2f}%")

    figure = f"{share:.2f}%"
    if share > options.limit:
        return False, figure, f"idle standard-cell power above {options.limit:g}% of full load"
    return True, figure, ""


if __name__ == "__main__":
    main_guard("idle_power", body)
