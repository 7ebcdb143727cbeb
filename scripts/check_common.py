# Shared parts of the layout checks

import gzip
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path


class CheckFailed(Exception):
    def __init__(self, reason, figure="n/a"):
        super().__init__(reason)
        self.reason = reason
        self.figure = figure


class Check:
    """Progress lines and the closing CHECK line of one check."""

    def __init__(self, name):
        self.name = name
        self.started = time.monotonic()

    def say(self, text):
        elapsed = time.monotonic() - self.started
        print(f"{self.name}: [{elapsed:6.1f} s] {text}", flush=True)

    def run(self, body):
        try:
            passed, figure, reason = body(self)
        except CheckFailed as failure:
            passed, figure, reason = False, failure.figure, failure.reason
        except KeyboardInterrupt:
            passed, figure, reason = False, "n/a", "interrupted"
        except Exception as error:
            traceback.print_exc()
            passed, figure, reason = False, "n/a", f"crash: {type(error).__name__}: {error}"
        if passed:
            print(f"CHECK {self.name} PASS {figure}", flush=True)
            return 0
        print(f"CHECK {self.name} FAIL {figure} {reason}", flush=True)
        return 1


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"missing {what}: {path}")
    return path


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def run_logged(check, command, log_path, timeout_s, cwd=None, show_tail=True):
    """Run a shell command into a log; a time-out or a non-zero exit fails the check."""
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    check.say(f"running: {command}")
    check.say(f"log: {log_path}")

    # Start the command in its own process group so a time-out ends all of it.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"time-out after {timeout_s} s: see {log_path}")
    if code != 0:
        check.say(f"exit code {code}")
    if code != 0 and show_tail:
        tail = log_path.read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"    | {line}")
        raise CheckFailed(f"command exited {code}: see {log_path}")
    return log_path.read_text(errors="replace")


def fill_template(template, **values):
    """Put quoted values into a command template that uses {name} fields."""
    if not template.strip():
        raise CheckFailed("empty command template")
    missing = [name for name in re.findall(r"\{(\w+)\}", template) if name not in values]
    if missing:
        raise CheckFailed(f"command template has unknown fields: {', '.join(missing)}")
    return template.format(**{key: shlex.quote(str(value)) if str(value) else "" for key, value in values.items()})


# DEF

def read_def_components(path):
    """Return (units per micron, die area in um2, list of (instance, cell, placed))."""
    units = None
    die_area = None
    components = []
    expected = None
    in_components = False
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_components:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                        die_area = abs(x1 - x0) * abs(y1 - y0)
                elif text.startswith("COMPONENTS"):
                    expected = int(text.split()[1])
                    in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 3 or words[0] != "-":
                raise CheckFailed(f"unparsed DEF component near line {number} of {path}")
            placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
            components.append((words[1], words[2], placed))
    if units is None:
        raise CheckFailed(f"no UNITS DISTANCE MICRONS in {path}")
    if expected is None:
        raise CheckFailed(f"no COMPONENTS section in {path}")
    if statement or len(components) != expected:
        raise CheckFailed(f"COMPONENTS of {path} declare {expected} but {len(components)} were read")
    if die_area is not None:
        die_area /= units * units
    return units, die_area, components


# LEF

def read_lef_sizes(paths):
    """Return {macro: (width, height, class)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        size = None
        kind = ""
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, size, kind = words[1], None, ""
                elif macro and words[0] == "CLASS" and len(words) >= 2 and kind == "":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    if size is None:
                        raise CheckFailed(f"LEF macro {macro} in {path} has no SIZE")
                    sizes[macro] = (size[0], size[1], kind)
                    macro = None
    return sizes


def platform_lefs(platform):
    lef_dir = Path(platform) / "lef"
    files = sorted(lef_dir.glob("*.lef"))
    if not files:
        raise CheckFailed(f"no LEF files under {lef_dir}")
    return [path for path in files if "tech" not in path.name]


def is_physical_only(cell):
    return re.match(r"(TAPCELL|FILLER|DECAP)", cell) is not None


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return match.group(1) if match else None


def main_guard(name, body):
    sys.exit(Check(name).run(body))


# Gate-level simulation

def prepare_cell_models(platform, folder):
    """Write the kit's cell models for every threshold into folder and return the file list.

    The kit ships RVT models only. The LVT and SLVT copies rename the modules and leave out
    the UDPs, which the RVT files already define once.
    """
    source = Path(platform) / "verilog" / "stdcell"
    kit_files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    for path in kit_files:
        need_file(path, "cell model")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = list(kit_files)
    for vt in ("L", "SL"):
        target = folder / f"cells_{vt}.v"
        parts = []
        for path in kit_files:
            text = path.read_text(errors="replace")
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
        target.write_text("\n".join(parts))
        models.append(target)
    return models


def macro_models(platform, extra_folder="macros"):
    """The project's own SRAM models if present, else the platform's."""
    names = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
    models = []
    for name in names:
        own = sorted(Path(extra_folder).glob(f"{name}.*v"))
        kit = sorted((Path(platform) / "verilog").glob(f"{name}.*v"))
        chosen = own or kit
        if not chosen:
            raise CheckFailed(f"no simulation model for {name}")
        models.append(chosen[0])
    return models


def write_file_list(path, files):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path
