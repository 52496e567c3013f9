#!/bin/bash
# Run one flow stage unless the content of its inputs is unchanged
# usage: stage.sh NAME STAMP LOG "OUTPUTS" "INPUTS" "SETTINGS" COMMAND...
set -u

name=$1 stamp=$2 log=$3 outputs=$4 inputs=$5 settings=$6
shift 6

# One stage of a design at a time, so that two makes in one tree do not write
# the same databases
mkdir -p "$(dirname "$stamp")"
exec 9> "$(dirname "$stamp")/lock"
flock 9

# Input digest
# The stamp holds it on its first line and the digest of the outputs on its
# second, so that a stage reruns when another stage has overwritten one of its
# outputs (the early and the routed partition views share file names). A
# stamp of one line, written before the second line was kept, checks the
# inputs alone.
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done
digest=$( { sha256sum $inputs; printf '%s\n' "$settings"; } | sha256sum | cut -d' ' -f1)

output_digest() {
  sha256sum $outputs | sha256sum | cut -d' ' -f1
}

current=yes
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ]; then
  [ "$(sed -n 1p "$stamp")" = "$digest" ] || current=no
  recorded=$(sed -n 2p "$stamp")
  if [ $current = yes ] && [ -n "$recorded" ] && [ "$recorded" != "$(output_digest)" ]; then
    echo "$name: an output changed since the stage ran"
    current=no
  fi
else
  current=no
fi
if [ $current = yes ]; then
  echo "$name: up to date"
  exit 0
fi

# Run
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$name: finished without writing $file" >&2
    exit 1
  fi
done
printf '%s\n%s\n' "$digest" "$(output_digest)" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s" | tee -a "$log"
