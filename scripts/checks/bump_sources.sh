#!/bin/bash
# Bump feed points of the top for sign-off IR
# usage: bump_sources.sh write|check [PLAN] [CONFIG]
set -eu -o pipefail

action=$1
plan=${2:-build/kenitra_nse/ir/power_sources.toml}
config=${3:-signoff/power/kenitra_nse_bumps.toml}

if [ ! -s "$plan" ]; then
  echo "BUMP SOURCES FAIL: $plan is missing (make top-ir writes it)" >&2
  exit 1
fi
for net in VDD VSS; do
  if ! grep -q "^sources\.$net = \[\[\"M9\", " "$plan"; then
    echo "BUMP SOURCES FAIL: $plan has no M9 feed points for $net" >&2
    exit 1
  fi
done

# The configuration cannot include a file under build/, since a clean checkout
# must still read it, so the points are copied into a file under signoff/.
case $action in
  write)
    {
      echo "# Bump pads on M9 from the floorplan, written by scripts/checks/bump_sources.sh"
      echo "# from $plan. Write it again after any floorplan or grid change."
      cat "$plan"
    } > "$config"
    echo "BUMP SOURCES written to $config"
    ;;
  check)
    if ! diff -q <(grep -v '^#' "$config") "$plan" > /dev/null; then
      echo "BUMP SOURCES FAIL: $config differs from the bump plan $plan; run $0 write" >&2
      exit 1
    fi
    echo "BUMP SOURCES PASS: $config matches $plan"
    ;;
  *)
    echo "usage: $0 write|check [PLAN] [CONFIG]" >&2
    exit 1
    ;;
esac
