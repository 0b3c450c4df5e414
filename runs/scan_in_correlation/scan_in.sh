#!/bin/sh
# Hold at FF from the nine scan_in ports: the flow at global route against sign-off on the routed block
# Usage: runs/scan_in_correlation/scan_in.sh BUILD_DIR OUT_DIR
set -e
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=$1
out=$2
base=$build/flow/results/asap7/pamplonita/base
routed=$build/signoff/routed
script=$(dirname "$0")/scan_in.tcl
mkdir -p "$out"

session() {
  label=$1
  shift
  env "$@" OUT="$out/$label.tsv" openroad -no_init -exit -threads 4 "$script" > "$out/$label.log" 2>&1
}

session global_route ODB=$base/5_1_grt.odb SDC=$base/5_1_grt.sdc
session global_route_both ODB=$base/5_1_grt.odb SDC=$base/5_1_grt.sdc CORNERS="slow fast"
seq=$routed/liberty$FLOW_HOME/platforms/asap7/lib/NLDM
session signoff_func ODB=$base/6_final.odb SPEF=$routed/parasitics/FF.spef SDC=$routed/timing/func/FF/effective.sdc SEQ_DIR=$seq
session signoff_shift ODB=$base/6_final.odb SPEF=$routed/parasitics/FF.spef SDC=$routed/timing/shift/FF/effective.sdc SEQ_DIR=$seq

# Gap: the flow's two-corner session at global route less sign-off's functional mode
printf "chain\tglobal_route\tglobal_route_both\tsignoff_func\tsignoff_shift\tgap\n" > "$out/table.tsv"
paste "$out/global_route.tsv" "$out/global_route_both.tsv" "$out/signoff_func.tsv" "$out/signoff_shift.tsv" | \
  awk -F'\t' '{printf "%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\n", $1, $2, $5, $8, $11, $5 - $8}' >> "$out/table.tsv"
cat "$out/table.tsv"
