#!/usr/bin/env bash
# One more ECO round on a build folder that has been through the four rounds:
# flow/eco.tcl's fourth round runs again with eco4.odb as its input, in a
# folder of its own, and its result replaces eco4.odb, so that make then
# rebuilds the final database and the GDS from it. The fourth round's own
# result is kept as eco4_round4.odb. ECO_SETUP_MARGIN, when set, gives the
# round's setup repair its margin.
set -euo pipefail

build=${1:-build/flow}
work=$build/round5
test -f "$build/eco4.odb" || { echo "no $build/eco4.odb"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
cp "$build/eco4.odb" "$work/eco3.odb"
start=$(date +%s)
if ! BUILD_DIR=$work ECO_ROUND=4 openroad -no_init -threads 8 -exit flow/eco.tcl > "$work/eco4.log" 2>&1; then
    tail -30 "$work/eco4.log"
    echo "extra ECO round failed, see $work/eco4.log"
    exit 1
fi
test -f "$work/eco4.odb" || { echo "the extra ECO round wrote no database"; exit 1; }

test -f "$build/eco4_round4.odb" || cp -p "$build/eco4.odb" "$build/eco4_round4.odb"
cp "$work/eco4.odb" "$build/eco4.odb"
echo "extra ECO round $(( $(date +%s) - start )) s" | tee -a "$build/runtimes.txt"
