#!/usr/bin/env bash
# usage: tools/reset_sim.sh [--tie-reset INSTANCE] [NETLIST]
set -u -o pipefail

out=build/checks/reset
mkdir -p "$out"
if [[ ${1:-} == --tie-reset ]]; then
  export TIE_RESET=$2
  shift 2
fi
netlist=${1:-build/ical_top/final/ical_top.v}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [[ ! -f $netlist ]]; then
  echo "FAIL no netlist $netlist"
  exit 1
fi
awk -f scripts/sim_netlist.awk "$netlist" "$netlist" > "$out/netlist.v" || exit 1

cat > "$out/files.f" <<LIST
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$memories/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$out/netlist.v
tests/reset/reset_tb.sv
LIST

# four-state, every register from X, zero cell delays
timeout 1200 poppy sim -f "$out/files.f" --top reset_tb --seed 1 -nospecify \
  --timescale 1ns/1ps --threads 4 --build-threads 4 2>&1 | tee "$out/run.log"
rc=${PIPESTATUS[0]}
if (( rc != 0 )) || ! grep -q '^PASS reset' "$out/run.log"; then
  echo "reset: FAIL (exit $rc)"
  exit 1
fi
echo "reset: PASS"
