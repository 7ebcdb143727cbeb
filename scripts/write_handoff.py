#!/usr/bin/env python3
# Hand-off folder and manifest

import argparse
import hashlib
import shutil
import sys
import time
from pathlib import Path

# view, file in the build folder (None: --spef), name in the hand-off, comment style of its header
VIEWS = [
    ("layout", "eco.gds", "upwind_xct.gds", None),
    ("placed and routed design", "eco.def", "upwind_xct.def", "#"),
    ("netlist", "eco.v", "upwind_xct.v", "//"),
    ("parasitics", None, "upwind_xct.spef", "//"),
    ("constraints, functional mode", "views/upwind_xct_func.sdc", "upwind_xct_func.sdc", "#"),
    ("constraints, scan shift", "views/upwind_xct_shift.sdc", "upwind_xct_shift.sdc", "#"),
    ("abstract", "views/upwind_xct.lef", "upwind_xct.lef", "#"),
    ("timing view, SS", "views/upwind_xct_ss.lib", "upwind_xct_ss.lib", "/*"),
    ("timing view, FF", "views/upwind_xct_ff.lib", "upwind_xct_ff.lib", "/*"),
]

CHUNK = 1 << 22


def header(style, text):
    if style is None:
        return b""
    if style == "/*":
        return f"/* {text} */\n".encode()
    return f"{style} {text}\n".encode()


def copy_with_header(source, target, head):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        writer.write(head)
        digest.update(head)
        while True:
            block = reader.read(CHUNK)
            if not block:
                break
            writer.write(block)
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    options = parser.parse_args()

    build = Path(options.build)
    out = Path(options.out)
    sources = {target: Path(options.spef) if name is None else build / name for _, name, target, _ in VIEWS}
    if not options.run.strip() or not options.commit.strip():
        print("write_handoff: the run label and the commit must not be empty")
        return 1

    # Check every source before writing anything
    missing = [path for path in sources.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"write_handoff: missing {path}")
        return 1

    # Start from an empty folder, so that no view of an earlier hand-off stays behind
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy each view under a header naming the run and the commit
    rows = []
    for view, _, target_name, style in VIEWS:
        started = time.monotonic()
        text = f"UPWIND-XCT {view}: run {options.run}, commit {options.commit}"
        target = out / target_name
        sha = copy_with_header(sources[target_name], target, header(style, text))
        size = target.stat().st_size
        rows.append((view, target_name, size, sha))
        print(f"write_handoff: {target_name:<22} {size:>12} bytes  {time.monotonic() - started:5.1f} s  from {sources[target_name]}",
              flush=True)

    # Write the manifest
    manifest = out / "manifest.tsv"
    with open(manifest, "w") as handle:
        handle.write("view\tfile\tbytes\tsha256\tcommit\trun\n")
        for view, target_name, size, sha in rows:
            handle.write(f"{view}\t{target_name}\t{size}\t{sha}\t{options.commit}\t{options.run}\n")
    print(f"write_handoff: {len(rows)} views and {manifest}, run {options.run}, commit {options.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
