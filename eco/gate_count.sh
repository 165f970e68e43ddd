#!/usr/bin/env bash
# Cells of the fit pick and of the slice's ring unit, synthesized alone in two revisions
# usage: gate_count.sh BASE_RTL_DIR ECO_RTL_DIR OUT_DIR
set -euo pipefail
out=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$out"

# ABC reads plain Liberty, so the LVT slow-corner files are unpacked once
libs=()
for kind in AO INVBUF OA SIMPLE; do
  zcat "$nldm"/asap7sc7p5t_${kind}_LVT_SS_nldm_*.lib.gz > "$out/$kind.lib"
  libs+=(-liberty "$out/$kind.lib")
done
flops=$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

count() {
  awk -v field="$2" '$NF == field && $1 ~ /^[0-9]+$/ {print $1; exit}' "$1"
}

printf '%-16s %10s %10s %10s\n' module "base" "ECO" "added"
for module in cte_fit_pick cte_slice_ring; do
  for revision in base eco; do
    rtl=$1
    [ "$revision" = eco ] && rtl=$2
    yosys -q -p "read_slang $rtl/cte_sync.sv $rtl/cte_reset_sync.sv $rtl/cte_ring_node.sv $rtl/$module.sv --top $module; \
        synth -top $module -flatten; dfflibmap -liberty $flops; abc ${libs[*]}; opt_clean; \
        tee -q -o $out/$module.$revision.stat stat ${libs[*]} -liberty $flops" > "$out/$module.$revision.log" 2>&1
  done
  base_cells=$(count "$out/$module.base.stat" cells)
  eco_cells=$(count "$out/$module.eco.stat" cells)
  base_flops=$(awk '$3 ~ /^DFF/ {s += $1} END {print s + 0}' "$out/$module.base.stat")
  eco_flops=$(awk '$3 ~ /^DFF/ {s += $1} END {print s + 0}' "$out/$module.eco.stat")
  printf '%-16s %10s %10s %10s\n' "$module" "$base_cells ($base_flops)" "$eco_cells ($eco_flops)" \
    "$((eco_cells - base_cells)) ($((eco_flops - base_flops)))"
done
echo "(flip-flops in parentheses)"
