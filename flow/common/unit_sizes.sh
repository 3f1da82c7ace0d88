#!/usr/bin/env bash
# Cells and flops of each RTL unit synthesized alone, for the Sizes section of the
# specification. Each unit is read with its own sources, mapped with Yosys's stock ABC
# script on the typical library, and counted before scan, so the totals differ from the
# flow's flat synthesis. Usage: unit_sizes.sh OUT_DIR
set -euo pipefail

out=${1:?usage: unit_sizes.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
part_units="ssc_deal_in ssc_sweep_store ssc_interp ssc_classify ssc_hist_ctrl ssc_inflight ssc_filter ssc_bist_port"
top_units="ssc_input_stage ssc_bearing_map ssc_deal ssc_merge ssc_mbist_ctrl ssc_reset_sync"
mkdir -p "$out"

sources() {
  for module in "$@"; do
    printf ' %s/rtl/%s.sv' "$root" "$module"
  done
}
part_sources=$(sources ssc_part $part_units ssc_sram_2048x64 ssc_clock_gate)
top_sources=$(sources ssc_top $top_units ssc_clock_gate)

# the in-flight table alone takes the size that ssc_part gives it, not its own default
entries=$(sed -nE 's/.*parameter[[:space:]]+int[[:space:]]+INFLIGHT_ENTRIES[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p' "$root/rtl/ssc_part.sv")
[ -n "$entries" ] || { echo "unit_sizes: no INFLIGHT_ENTRIES default in rtl/ssc_part.sv" >&2; exit 1; }

unit() {
  local level=$1 module=$2 files=$3 parameters=
  [ "$module" = ssc_inflight ] && parameters="-G ENTRIES=$entries"
  yosys -q -p "read_liberty -lib $cells; read_liberty -lib $sram; read_slang $files --top $module $parameters; \
    synth -top $module; dfflibmap -liberty $cells; abc -liberty $cells; opt_clean; \
    tee -q -o $out/$module.stat stat" > "$out/$module.log" 2>&1
  local count flops
  count=$(awk '$NF == "cells" { print $1; exit }' "$out/$module.stat")
  flops=$(awk '$2 ~ /^sg13g2_(s?dfr|dll)/ { sum += $1 } END { print sum + 0 }' "$out/$module.stat")
  [ -n "$count" ] || { echo "unit_sizes: no cell count for $module" >&2; return 1; }
  printf '%-6s %-18s %7d %7d\n' "$level" "$module" "$count" "$flops"
}

{
  printf '%-6s %-18s %7s %7s\n' level unit cells flops
  for module in $part_units; do unit part "$module" "$part_sources"; done
  for module in $top_units; do unit top "$module" "$top_sources"; done
} | tee "$out/units.txt"
