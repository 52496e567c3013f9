#!/usr/bin/env bash
# Test of flow/kenitra_nse/near_shapes.py, the closure ECO's check for metal
# of other nets too near the nets that a round routed: on a drawn case
# (near_shapes_case.py) it must report exactly the pairs listed below, at
# their distances, and none of the clean ones. It also runs the check with the M2 and M3 corner rule at 10 nm, where
# the 17 nm corner of net b must go unreported: the test fails if it does
# not see that.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${TEST_OUT:-build/tests/eco}
rm -rf "$out"
mkdir -p "$out"
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
[ -f "$lef" ] || { echo "no technology LEF $lef"; exit 1; }
openroad -python -exit tests/eco/near_shapes_case.py "$lef" "$out/case.odb" "$out/nets.txt" \
  > "$out/case.log" 2>&1 || { tail "$out/case.log"; exit 1; }
openroad -python -exit flow/kenitra_nse/near_shapes.py "$out/case.odb" "$out/nets.txt" "$out/near.rpt" \
  > "$out/near.log" 2>&1 || { tail "$out/near.log"; exit 1; }
cat "$out/near.rpt"
expected='M2 a VSS facing
M2 a b corner
M2 a e facing'
got=$(grep '^near ' "$out/near.rpt" | awk '{print $2, $3, $4, $8}' | sort)
if [ "$got" != "$expected" ]; then
    echo "FAIL: near_shapes reported"; echo "$got"; echo "expected"; echo "$expected"; exit 1
fi
grep -q '^near M2 a b 17 ' "$out/near.rpt" || { echo "FAIL: a to b is not 17 nm"; exit 1; }
grep -q '^near M2 a VSS 13 ' "$out/near.rpt" || { echo "FAIL: a to VSS is not 13 nm"; exit 1; }
grep -q '^near M2 a e 0 ' "$out/near.rpt" || { echo "FAIL: a to e is not 0 nm"; exit 1; }
grep -qx 'near_shapes 3' "$out/near.rpt" || { echo "FAIL: no count of 3"; exit 1; }
# With the corner rule at 10 nm the check must miss b: this test sees that
sed 's/"M2": 20 \* unit/"M2": 10 * unit/; s/"M3": 20 \* unit/"M3": 10 * unit/' \
  flow/kenitra_nse/near_shapes.py > "$out/near_10nm.py"
cp flow/kenitra_nse/def_patches.py "$out/"
grep -q '"M2": 10 \* unit' "$out/near_10nm.py" || { echo "FAIL: the 10 nm copy was not made"; exit 1; }
openroad -python -exit "$out/near_10nm.py" "$out/case.odb" "$out/nets.txt" "$out/near_10nm.rpt" \
  > "$out/near_10nm.log" 2>&1 || { tail "$out/near_10nm.log"; exit 1; }
if grep -q '^near M2 a b ' "$out/near_10nm.rpt"; then
    echo "FAIL: the 10 nm copy still reports a to b"; exit 1
fi
echo "near_shapes: 3 of 3 pairs reported, none of the 4 clean ones; the 10 nm copy misses b as it must"
