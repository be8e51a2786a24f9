#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

database=${1:-build/flow/6_final.odb}
chain_list=${2:-build/flow/scan_chains.txt}
case_script=${3:-}
out=build/checks/scan_shift${case_script:+_$(basename "$case_script" .tcl)}

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$chain_list" $case_script; do
  test -s "$file" || fail "$file is missing"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
rm -rf "$out"
mkdir -p "$out"

# chain lengths
awk -v list="$chain_list" '
  /^chain / {
    if (count != "" && count != length_of[chain]) { printf "chain %d lists %d flops for a length of %d\n", chain, count, length_of[chain] > "/dev/stderr"; bad = 1 }
    chain = $2; clock_of[chain] = $4; length_of[chain] = $6; count = 0; seen++
    if ($8 != "scan_in[" chain "]" || $10 != "scan_out[" chain "]") { printf "chain %d is not between its own ports\n", chain > "/dev/stderr"; bad = 1 }
    next
  }
  /^  / { count++; next }
  { printf "unread line in %s: %s\n", list, $0 > "/dev/stderr"; bad = 1 }
  END {
    if (count != length_of[chain]) { printf "chain %d lists %d flops for a length of %d\n", chain, count, length_of[chain] > "/dev/stderr"; bad = 1 }
    if (seen != 8) { printf "%d chains listed, 8 expected\n", seen > "/dev/stderr"; bad = 1 }
    for (chain = 0; chain < 8; chain++) {
      expected = chain < 7 ? "clk" : "axi_clk"
      if (clock_of[chain] != expected) { printf "chain %d is on %s, not %s\n", chain, clock_of[chain], expected > "/dev/stderr"; bad = 1 }
      printf "%x\n", length_of[chain]
    }
    exit bad
  }' "$chain_list" > "$out/lengths.hex" || fail "the chain list $chain_list is not usable"

# netlist, without cells that have no signal pins
cat > "$out/netlist.tcl" <<EOF
read_db $database
set chain_list $chain_list
if {"$case_script" ne ""} {
  source $case_script
}
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {\$inst getMaster}]] {
  set signals 0
  foreach term [\$master getMTerms] {
    incr signals [expr {[\$term getSigType] ni {POWER GROUND}}]
  }
  if {!\$signals} {
    lappend physical [\$master getName]
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
EOF
timeout 1200 openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; fail "no netlist from $database"; }
test -s "$out/netlist.v" || fail "no netlist from $database"

# IHP's flop models have no delay, so a flop behind clock buffers or a clock gate sees its
# neighbour's new Q in the same time step and loses a bit. A run-time copy delays Q by 100 ps.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$out/cells.v"
grep -q "buf #0.1 (Q, " "$out/cells.v" || fail "no flop output was delayed in the cell models"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb tb/scan_shift_tb.sv "$out/netlist.v" $models \
  "$out/cells.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "the bench does not compile"; }

timeout 3600 vvp -n "$out/shift.vvp" +lengths="$out/lengths.hex" > "$out/shift.log" 2>&1 || fail "the simulation stopped (exit $?), see $out/shift.log"
grep "^chain" "$out/shift.log" || true
result=$(grep "^SCAN-SHIFT" "$out/shift.log" || true)
test "$(grep -c "^chain [0-7]: length" "$out/shift.log")" = 8 || fail "not every chain was reported"
case "$result" in
  "SCAN-SHIFT PASS"*) echo "$result" ;;
  "") fail "no result line in $out/shift.log" ;;
  *) echo "$result"; exit 1 ;;
esac
