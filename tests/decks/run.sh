#!/usr/bin/env bash
# Test of the own deck signoff/decks/short_edge_gaps.drc on drawn layouts
# (tests/decks/fixtures.py): each gap under 18 nm, at a line end or between
# long sides, must give one marker of its layer's rule and no other, and the
# layout whose gaps are all 18 nm must give none. A deck that does not finish
# or leaves no report fails the test.
set -u
cd "$(dirname "$0")/../.."
out=${DECK_TEST_DIR:-build/tests/decks}
rm -rf "$out"
mkdir -p "$out"
deck=${DECK_TEST_DECK:-signoff/decks/short_edge_gaps.drc}
python3 tests/decks/fixtures.py "$out" || { echo "FAIL: no fixtures"; exit 1; }

failed=0
# check NAME EXPECTED: EXPECTED is "RULE=COUNT ..." for every rule with markers
check() {
    local name=$1 expected=$2 got
    local report=$PWD/$out/$name.lyrdb
    if ! klayout -b -r "$deck" -rd input="$PWD/$out/$name.gds" -rd top_cell=TOP -rd report="$report" \
         > "$out/$name.log" 2>&1 || ! grep -q "OWN DECK FINISHED" "$out/$name.log"; then
        echo "FAIL $name: the deck did not finish (see $out/$name.log)"
        failed=1
        return
    fi
    got=$(python3 - "$report" <<'PY'
import collections, sys
from xml.etree import ElementTree
root = ElementTree.parse(sys.argv[1]).getroot()
if root.findtext("top-cell") != "TOP" or root.find("items") is None:
    sys.exit("no report on TOP")
count = collections.Counter(item.findtext("category").strip("'\"") for item in root.iterfind("items/item"))
print(" ".join(f"{rule}={count[rule]}" for rule in sorted(count)))
PY
) || { echo "FAIL $name: unreadable report $report"; failed=1; return; }
    if [ "$got" = "$expected" ]; then
        echo "PASS $name: ${got:-no markers}"
    else
        echo "FAIL $name: expected '${expected:-no markers}', got '${got:-no markers}'"
        failed=1
    fi
}

for layer in M1 M2 M3; do
    check short_gap_$layer "$layer.gap=1"
    check long_gap_$layer "$layer.gap=1"
done
check clean ""
[ $failed = 0 ] && echo "DECK TEST PASS" || echo "DECK TEST FAIL"
exit $failed
