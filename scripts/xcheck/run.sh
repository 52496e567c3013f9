#!/bin/bash
# Four-state control check of kenitra_nse in Icarus
# usage: run.sh OUT_DIR TOP LANE [stopped] (TOP and LANE each rtl or a netlist file)
set -eu -o pipefail

out=$1
top=$2
lane=$3
mode=${4:-running}
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

cd "$root"
rm -rf "$out"
mkdir -p "$out"

# File list
# The top RTL list comes from design.json. A lane netlist replaces rtl/nse_lane.v
# only, and the lane's submodules left in the list are never elaborated.
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=()
if [ "$top" = rtl ]; then
  for file in "${rtl_files[@]}"; do
    if [ "$lane" = rtl ] || [ "$file" != rtl/nse_lane.v ]; then
      files+=("$file")
    fi
  done
else
  files+=("$top")
  if [ "$lane" = rtl ]; then
    mapfile -t lane_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/nse_lane.json"))["files"]))')
    files+=("${lane_files[@]}")
  fi
fi
[ "$lane" = rtl ] || files+=("$lane")
files+=(models/fakeram_256x64.v models/fakeregfile_128x64.v)

# Replacement sources, each in place of the listed file of the same name
for replacement in ${XCHECK_REPLACE:-}; do
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      files[$index]=$replacement
      found=1
    fi
  done
  if [ $found = 0 ]; then
    echo "XCHECK FAIL: $replacement replaces no file of the list" >&2
    exit 1
  fi
done

for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing $file" >&2
    exit 1
  fi
done
printf '%s\n' "${files[@]}" > "$out/files.txt"

# Cell models
python3 "$here/cells.py" "$cell_dir" "$out/cells.v" "${files[@]}"

# Scan enable pins, for the run with test_clk held low
defines=()
label=
if [ "$mode" = stopped ]; then
  label=", test_clk stopped"
  netlists=()
  [ "$top" = rtl ] || netlists+=("$top")
  [ "$lane" = rtl ] || netlists+=("$lane")
  python3 "$here/scan_enable_pins.py" "$cell_dir" "$out/scan_enable.svh" ${netlists[@]+"${netlists[@]}"} \
    || { echo "XCHECK FAIL: scan enable pin list" >&2; exit 1; }
  defines=(-DTEST_CLK_STOPPED -I "$out")
elif [ "$mode" != running ]; then
  echo "XCHECK FAIL: unknown mode $mode" >&2
  exit 1
fi

# Build and run
iverilog -g2012 ${defines[@]+"${defines[@]}"} -o "$out/xcheck.vvp" -s xcheck_tb \
  "$here/xcheck_tb.sv" "$out/cells.v" "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log" >&2; echo "XCHECK FAIL: build" >&2; exit 1; }

status=0
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "XCHECK PASS" "$out/run.log"; then
  echo "xcheck: top $top, lane $lane$label failed, log in $out/run.log" >&2
  exit 1
fi
echo "xcheck: top $top, lane $lane$label passed"
