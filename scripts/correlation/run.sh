#!/bin/sh
# Estimate against extraction on a finished top build (HBE_RELEASE, default build/), at SS in func mode
set -e
cd "$(dirname "$0")"
. ./env.sh
mkdir -p "$CORR_OUT"
openroad="openroad -no_init -no_splash -threads 2 -exit"

# Routed paths, net layers and extracted RC
$openroad routed_paths.tcl > "$CORR_OUT/routed_paths.log" 2>&1
openroad -python -no_splash -exit net_layers.py "$HBE_BUILD/route.odb" "$CORR_OUT/route_layers.tsv"
openroad -python -no_splash -exit net_layers.py "$HBE_BUILD/grt.odb" "$CORR_OUT/grt_layers.tsv"
spef="$HBE_BUILD/eco_route.spef"; [ -f "$spef" ] || spef="$HBE_BUILD/eco_routed.spef"
python3 spef_nets.py "$spef" "$CORR_OUT/routed_rc.tsv"

# Layer RC fitted to the extraction
python3 path_nets.py "$CORR_OUT/routed_paths.rpt" 200 > "$CORR_OUT/path_nets.txt"
python3 layer_rc.py "$CORR_OUT/route_layers.tsv" "$CORR_OUT/routed_rc.tsv" "$CORR_OUT/path_nets.txt" > "$CORR_OUT/layer_rc.tcl"

# Estimates along the same paths, with the kit's RC and with the fitted RC
python3 through_list.py "$CORR_OUT/routed_paths.rpt" "$CORR_OUT/throughs.txt" 200
export CORR_THROUGHS="$CORR_OUT/throughs.txt"
CORR_TAG=setrc $openroad estimate_paths.tcl > "$CORR_OUT/setrc.log" 2>&1 &
CORR_TAG=proposed CORR_RC="$CORR_OUT/layer_rc.tcl" $openroad estimate_paths.tcl > "$CORR_OUT/proposed.log" 2>&1 &
# The flow's own layer RC (fitted on run T10), on a build that it may not have been fitted on
CORR_TAG=flow CORR_RC="$HBE_ROOT/flow/olearia_hbe/layer_rc.tcl" $openroad estimate_paths.tcl > "$CORR_OUT/flow.log" 2>&1 &
wait

for tag in setrc proposed flow; do
  python3 spef_nets.py "$CORR_OUT/${tag}_estimate.spef" "$CORR_OUT/${tag}_rc.tsv"
  python3 compare.py "$CORR_OUT/routed_paths.rpt" "$CORR_OUT/${tag}_paths.rpt" "$CORR_OUT/route_layers.tsv" \
    "$CORR_OUT/grt_layers.tsv" "$CORR_OUT/routed_rc.tsv" "$CORR_OUT/${tag}_rc.tsv" > "$CORR_OUT/compare_${tag}.txt"
done
