#!/usr/bin/env bash
# Test of flow/kenitra_nse/near_shapes.py, the closure ECO's check for metal
# of other nets too near the nets that a round routed, and its mend of corner
# pairs. On a drawn case (near_shapes_case.py) the check must report exactly
# the pairs listed below, at their distances, and none of the clean ones.
# With an output database it must mend the one corner pair that has room
# (j to k, a 5 nm patch on j), leave the one without room (m to n), and a
# second check of the mended database must find j to k no longer. It also
# runs the check with the M2 and M3 corner rule at 10 nm, where the 17 nm
# corner of net b must go unreported: the test fails if it does not see that.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${TEST_OUT:-build/tests/eco}
rm -rf "$out"
mkdir -p "$out"
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
[ -f "$lef" ] || { echo "no technology LEF $lef"; exit 1; }
run() {
    local log=$1
    shift
    openroad -python -exit "$@" > "$out/$log" 2>&1 || { tail "$out/$log"; exit 1; }
}
pairs() {
    grep "^$1 " "$2" | awk '{print $2, $3, $4, $5}' | sort
}
fail() {
    echo "FAIL: $*"
    exit 1
}
run case.log tests/eco/near_shapes_case.py "$lef" "$out/case.odb" "$out/nets.txt"

# Check alone
run near.log flow/kenitra_nse/near_shapes.py "$out/case.odb" "$out/nets.txt" "$out/near.rpt"
cat "$out/near.rpt"
expected='M2 a VSS 13
M2 a b 17
M2 a e 0
M2 j k 18
M2 m n 18'
[ "$(pairs near "$out/near.rpt")" = "$expected" ] || fail "near_shapes reported other pairs"
grep -q '^near M2 a b 17 .* corner$' "$out/near.rpt" || fail "a to b is no corner"
grep -qx 'near_shapes 5 mended 0' "$out/near.rpt" || fail "no count of 5, none mended"

# Check and mend
run mend.log flow/kenitra_nse/near_shapes.py "$out/case.odb" "$out/nets.txt" "$out/mend.rpt" "$out/mended.odb"
cat "$out/mend.rpt"
[ "$(pairs mended "$out/mend.rpt")" = "M2 j k 18" ] || fail "not j to k alone mended"
grep -q '^mended M2 j k 18 .* j 5$' "$out/mend.rpt" || fail "j to k not mended by 5 nm on j"
grep -qx 'near_shapes 4 mended 1' "$out/mend.rpt" || fail "no count of 4, 1 mended"
run again.log flow/kenitra_nse/near_shapes.py "$out/mended.odb" "$out/nets.txt" "$out/again.rpt"
[ "$(pairs near "$out/again.rpt")" = "$(echo "$expected" | grep -v '^M2 j k')" ] ||
    fail "the mended database has other pairs than the four left"

# With the corner rule at 10 nm the check must miss b: this test sees that
sed 's/"M2": 20 \* unit/"M2": 10 * unit/; s/"M3": 20 \* unit/"M3": 10 * unit/' \
  flow/kenitra_nse/near_shapes.py > "$out/near_10nm.py"
cp flow/kenitra_nse/def_patches.py "$out/"
grep -q '"M2": 10 \* unit' "$out/near_10nm.py" || fail "the 10 nm copy was not made"
run near_10nm.log "$out/near_10nm.py" "$out/case.odb" "$out/nets.txt" "$out/near_10nm.rpt"
if grep -q '^near M2 a b ' "$out/near_10nm.rpt"; then
    fail "the 10 nm copy still reports a to b"
fi
echo "near_shapes: 5 of 5 pairs reported, none of the 6 clean ones; j to k mended, m to n left; the 10 nm copy misses b as it must"
