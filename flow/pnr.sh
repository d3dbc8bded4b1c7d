#!/usr/bin/env bash
set -euo pipefail

variant=$1
seed=$2
shift 2
out=$variant/seed-$seed
json=$variant/tpc_top.json
mkdir -p "$out"

lpf_options=()
for lpf in "$@"; do
    lpf_options+=(--lpf "$lpf")
done

# Placement regions, when a floorplan script is given
floorplan_options=()
floorplan_files=()
if [[ -n ${FLOW_FLOORPLAN:-} ]]; then
    floorplan_options=(--pre-place "$FLOW_FLOORPLAN")
    floorplan_files=("$FLOW_FLOORPLAN")
    export FLOORPLAN_LOG=$out/floorplan.log
fi
command=(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router1 --threads 1 --seed "$seed"
         --json "$json" "${lpf_options[@]}" "${floorplan_options[@]}"
         --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/tpc_top.config")

# Rerun only when the netlist, constraints, floorplan or options changed.
hash=$( { sha256sum "$json" "$@" "${floorplan_files[@]}"; echo "${command[*]}"; } | sha256sum | cut -d' ' -f1)
if [[ -f $out/done && $(cat "$out/done") == "$hash" ]]; then
    echo "seed $seed: up to date"
    exit 0
fi
rm -f "$out"/{done,status,report.json,routed.json,tpc_top.config,tpc_top.bit,floorplan.log}

status=0
"${command[@]}" -q -l "$out/pnr.log" > /dev/null 2>&1 || status=$?
if [[ $status -eq 0 ]]; then
    ecppack "$out/tpc_top.config" "$out/tpc_top.bit" > "$out/ecppack.log" 2>&1 || status=$?
fi
echo "$status" > "$out/status"

# A run stopped by a signal is not a result, so it is not marked as done.
if [[ $status -lt 128 ]]; then
    echo "$hash" > "$out/done"
fi
echo "seed $seed: exit status $status"
