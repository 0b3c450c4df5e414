#!/bin/sh
# Builds the clock tree and global route of a checkout's flow on the placement of a finished build,
# then measures the global-routed block at SS, TT and FF with measure.tcl.
# Usage: trial.sh PLACED_BUILD CHECKOUT WORK THREADS
# PLACED_BUILD is a make signoff build folder (its placement is reused), CHECKOUT a clone of the project
# with the flow to try, WORK an empty folder for the trial.
set -e
placed=$1/flow/results/asap7/pamplonita/base
checkout=$(cd "$2" && pwd)
work=$3
threads=$4
here=$(cd "$(dirname "$0")" && pwd)
base=$work/results/asap7/pamplonita/base
mkdir -p "$base"
for f in "$placed"/1_* "$placed"/2_* "$placed"/3_* "$placed"/clock_period.txt "$placed"/mem.json; do
  ln -sf "$f" "$base/"
done
cp "$placed/scan_chains.txt" "$base/"
# The cells that the project's Makefile keeps out of the flow
dont_use=$(make --no-print-directory -s -C "$checkout" --eval 'trial-dont-use: ; @printf "%s\n" "$(DONT_USE_CELLS)"' trial-dont-use)
if [ -z "$dont_use" ]; then
  echo "trial.sh: no DONT_USE_CELLS from $checkout/Makefile" >&2
  exit 1
fi
for target in do-cts do-5_1_grt; do
  TMPDIR=/tmp make --no-print-directory -C "$work" -f "$FLOW_HOME/Makefile" -f "$checkout/flow/stages.mk" \
    DESIGN_CONFIG="$checkout/flow/config.mk" WORK_HOME="$work" NUM_CORES="$threads" \
    DONT_USE_CELLS="$dont_use" "$target" > "$work/$target.log" 2>&1
done
for corner in SS TT FF; do
  ODB=$base/5_1_grt.odb SDC=$checkout/flow/constraints/pamplonita_func.sdc CORNER=$corner \
    LAYER_RC=$checkout/flow/layer_rc.tcl openroad -no_init -exit -threads 1 "$here/measure.tcl" \
    > "$work/measure_$corner.log" 2>&1
  grep '^TRIAL' "$work/measure_$corner.log"
done
