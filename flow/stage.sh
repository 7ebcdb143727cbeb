#!/usr/bin/env bash
# flow/stage.sh STAMP_DIR STAGE OUTPUTS -- INPUT_FILES -- VARIABLES -- COMMAND...
# Runs COMMAND only if the content of the input files, the variables' values or the outputs changed
# since the stage last passed (sha256 in STAMP_DIR/STAGE.sha); make's dates play no part.
set -euo pipefail
stamps=$1; stage=$2; outputs=$3; shift 3
[ "$1" = "--" ] && shift
inputs=(); while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done; shift
vars=();   while [ $# -gt 0 ] && [ "$1" != "--" ]; do vars+=("$1"); shift; done; shift
mkdir -p "$stamps"
sum() {
  { for f in "${inputs[@]}"; do
      if [ -f "$f" ]; then printf '%s ' "$(basename "$f")"; sha256sum < "$f"; else echo "missing $f"; fi
    done
    for v in "${vars[@]}"; do echo "var $v"; done; } | sha256sum | cut -d' ' -f1
}
want=$(sum)
have=$(cat "$stamps/$stage.sha" 2>/dev/null || true)
missing=0
for o in $outputs; do [ -e "$o" ] || missing=1; done
if [ "$want" = "$have" ] && [ $missing = 0 ]; then
  echo "[$stage] inputs unchanged ($want): kept"
  exit 0
fi
echo "[$stage] running (inputs $want, last $have, outputs missing: $missing)"
rm -f "$stamps/$stage.sha"
start=$(date +%s)
"$@"
for o in $outputs; do [ -e "$o" ] || { echo "[$stage] missing output $o"; exit 1; }; done
echo "$want" > "$stamps/$stage.sha"
echo "[$stage] done in $(( $(date +%s) - start )) s"
