#!/usr/bin/env bash
# Deliberate bad input: scripts/check_floorplan.py must fail on bad.def (made by gen_bad_def.py, which must
# still make the same file), and name each planted miss.
set -u
here=$(cd "$(dirname "$0")" && pwd)
tmp=$(mktemp -d)
status=0
python3 "$here/gen_bad_def.py" "$tmp/bad.def"
cmp -s "$tmp/bad.def" "$here/bad.def" || { echo "bad_floorplan: bad.def differs from what gen_bad_def.py makes"; status=1; }
python3 "$here/../../../scripts/check_floorplan.py" --def "$here/bad.def" --chains 16 > "$tmp/out.txt" 2>&1
rc=$?
cat "$tmp/out.txt"
[ $rc -ne 0 ] || { echo "bad_floorplan: the checker passed a bad layout"; status=1; }
for want in "wants R180" "on the north edge, the plan has west" "keep-out" "chain 0 changes clock from core_clk to apb_clk without a lockup latch" \
    "chain 3 changes clock 2 times" "chain 4 changes clock through lockup latch xct_lockup_4 on core_clk" "complete scan chains"; do
  grep -q "$want" "$tmp/out.txt" || { echo "bad_floorplan: no miss naming '$want'"; status=1; }
done
# chain 2 crosses properly, so no miss may name it
if grep "MISS:" "$tmp/out.txt" | grep -q "chain 2 "; then echo "bad_floorplan: a miss names chain 2, which crosses through a proper lockup latch"; status=1; fi
rm -rf "$tmp"
[ $status = 0 ] && echo "bad_floorplan: 1 passed, 0 failed" || echo "bad_floorplan: 0 passed, 1 failed"
exit $status
