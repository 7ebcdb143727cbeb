#!/usr/bin/env bash
# Bad abstract: the pin check must fail on bad.lef, with irq on the wrong side and two ct_tdata bits swapped
set -u
here=$(cd "$(dirname "$0")" && pwd)
tmp=$(mktemp -d)
status=0

# the committed case must be what the generator makes
python3 "$here/gen_bad_lef.py" "$tmp"
for file in pins.rst bad.lef; do
  cmp -s "$tmp/$file" "$here/$file" || { echo "bad_abstract: $file differs from what gen_bad_lef.py makes"; status=1; }
done

# run the check and expect each planted fault
python3 "$here/../../../scripts/check_abstract.py" --lef "$here/bad.lef" --doc "$here/pins.rst" > "$tmp/out.txt" 2>&1
rc=$?
cat "$tmp/out.txt"
[ $rc -ne 0 ] || { echo "bad_abstract: the check passed a bad abstract"; status=1; }
for want in "FAULT irq: on the south side, the table has it on the north side" \
            "FAULT west side, position 5 from its start: ct_tdata\[2\], the table has ct_tdata\[1\]" \
            "FAULT west side, position 6 from its start: ct_tdata\[1\], the table has ct_tdata\[2\]" \
            "CHECK abstract FAIL 3 1 wrong side, 2 out of order$"; do
  grep -q "$want" "$tmp/out.txt" || { echo "bad_abstract: no line matching '$want'"; status=1; }
done
rm -rf "$tmp"
[ $status = 0 ] && echo "bad_abstract: 1 passed, 0 failed" || echo "bad_abstract: 0 passed, 1 failed"
exit $status
