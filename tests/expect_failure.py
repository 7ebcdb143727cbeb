#!/usr/bin/env python3
# Run a check that must fail

import re
import subprocess
import sys


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        print("usage: expect_failure.py NAME REASON_PATTERN -- COMMAND ...")
        return 2
    name, pattern = sys.argv[1], sys.argv[2]
    command = sys.argv[sys.argv.index("--") + 1:]

    # Run the check and keep its closing line
    print(f"expect_failure: {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    closing = [line for line in result.stdout.splitlines() if line.startswith(f"CHECK {name} ")]
    last = closing[-1] if closing else "(no CHECK line)"
    print(f"expect_failure: {name}: exit {result.returncode}, {last}")

    # Accept only the failure that the bad input was made for
    if result.returncode == 0:
        print(f"expect_failure: {name}: FAILED, the check passed a bad input")
        return 1
    if not closing or not re.match(rf"CHECK {name} FAIL \S+ .*{pattern}", last):
        print(f"expect_failure: {name}: FAILED, the check did not fail for the expected reason ({pattern})")
        print(result.stdout[-3000:])
        return 1
    print(f"expect_failure: {name}: failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
