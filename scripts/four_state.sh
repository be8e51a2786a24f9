#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

run() {
  local name=$1
  shift
  iverilog -g2012 -o "$out/$name.vvp" -s four_state_tb "$@" $sources tb/four_state_tb.sv $models $cells \
    > "$out/$name.compile.log" 2>&1 || { cat "$out/$name.compile.log"; echo "FAIL: $name does not compile"; exit 1; }
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
  grep "FOUR-STATE" "$out/$name.log" || echo "no result line"
}

# with reset
result=$(run reset)
echo "$result"
case "$result" in
  "FOUR-STATE PASS"*) ;;
  *) echo "FAIL: unknown control output after reset"; exit 1 ;;
esac

# without reset, the check must see unknown outputs
result=$(run no_reset -DSKIP_RESET)
echo "$result"
case "$result" in
  "FOUR-STATE FAIL"*) ;;
  *) echo "FAIL: the check did not see the unknown outputs of an unreset design"; exit 1 ;;
esac

echo "four-state check passed"
