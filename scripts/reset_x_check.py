#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import json
import re
from pathlib import Path

from check_common import (CheckFailed, fill_template, macro_models, main_guard, need_file, run_logged,
                          write_file_list)

ORDERS = ("both", "core", "apb")


def rtl_files(design, root):
    description = json.loads(need_file(design, "design description").read_text())
    files = [Path(root) / name for name in description.get("files", [])]
    if not files:
        raise CheckFailed(f"{design} lists no RTL files")
    for path in files:
        need_file(path, "RTL file")
    return files


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of those in the design description")
    parser.add_argument("--bench", default="tests/reset_x_tb.sv")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command template with {top}, {files} and {args}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    out = Path(options.out)

    # Collect sources
    if options.rtl:
        sources = [need_file(path, "RTL file") for path in options.rtl]
    else:
        sources = rtl_files(options.design, Path(options.design).parent)
    check.say(f"{len(sources)} RTL files")
    defined = set()
    for path in sources:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), flags=re.M))
    if "upwind_xct" not in defined:
        raise CheckFailed("no module upwind_xct in the RTL files")
    # Add the simulation models of instantiated cells and SRAMs that the RTL does not define
    models = {}
    for path in sorted(Path("macros").glob("*.sv")) + macro_models(options.platform):
        module = path.name.split(".")[0]
        if module not in defined and module not in models:
            models[module] = path
    macros = list(models.values())
    check.say(f"{len(macros)} cell and SRAM models: {', '.join(sorted(models))}")
    bench = need_file(options.bench, "bench")
    files = write_file_list(out / "files.f", macros + sources + [bench])

    # Run each reset order
    total_unknown = 0
    failed_orders = []
    for order in ORDERS:
        command = fill_template(options.simulator, top="reset_x_tb", files=files, args=f"+order={order}")
        log_path = out / f"reset_x_{order}.log"
        try:
            log = run_logged(check, command, log_path, options.timeout)
        except CheckFailed as failure:
            log = log_path.read_text(errors="replace") if log_path.exists() else ""
            # only the bench's own finding may end the run with an error; an assertion or a crash fails the check
            if not any(line.strip().startswith("RESETX unknown") for line in log.splitlines()):
                raise
            check.say(f"order {order}: simulator reported errors ({failure.reason})")
        reports = [line.strip() for line in log.splitlines() if line.strip().startswith("RESETX unknown")]
        for line in reports[:6]:
            print(f"    {line}")
        clean = any(line.strip() == "RESETX clean" for line in log.splitlines())
        if reports:
            total_unknown += len(reports)
            failed_orders.append(order)
            check.say(f"order {order}: {len(reports)} checks saw unknown outputs")
        elif clean:
            check.say(f"order {order}: every control output known")
        else:
            raise CheckFailed(f"order {order}: the bench did not finish, see {log_path}")

    figure = f"{total_unknown}_unknown"
    if failed_orders:
        return False, figure, f"control outputs unknown after reset (orders: {', '.join(failed_orders)})"
    return True, figure, ""


if __name__ == "__main__":
    main_guard("reset_x", body)
