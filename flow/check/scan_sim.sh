#!/usr/bin/env bash
# usage: scan_sim.sh WORK_DIR stripe_channel NETLIST CHAINS
#        scan_sim.sh WORK_DIR pavonite_rce NETLIST CHAINS CHANNEL_NETLIST CHANNEL_CHAINS
# A netlist is a Verilog file or a database (.odb) that is written out first. The last line is
# SCAN SIM PASS or SCAN SIM FAIL.
set -uo pipefail

fail() {
  echo "scan sim: $*"
  echo "SCAN SIM FAIL"
  exit 1
}

[ $# -ge 4 ] || fail "usage: scan_sim.sh WORK_DIR LEVEL NETLIST CHAINS [CHANNEL_NETLIST CHANNEL_CHAINS]"
work=$1
level=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_SIM_THREADS:-2}
build_timeout=${SCAN_SIM_BUILD_TIMEOUT:-3600}
run_timeout=${SCAN_SIM_RUN_TIMEOUT:-1800}
case $level in
  stripe_channel) [ $# -eq 4 ] || fail "the partition takes one netlist and one chain list" ;;
  pavonite_rce) [ $# -eq 6 ] || fail "the top takes its own and the partition's netlist and chain list" ;;
  *) fail "no scan chains known for level $level" ;;
esac
for file in "${@:3}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

# netlists
netlist() {
  local source=$1 target=$2
  if [[ $source == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" >"$target.tcl"
    timeout 600 openroad -exit -no_splash "$target.tcl" >"$target.log" 2>&1 \
      || fail "writing $target from $source failed, see $target.log"
  else
    cp "$source" "$target"
  fi
}
netlist "$3" "$work/$level.v"
netlists=("$work/$level.v")
if [ "$level" = pavonite_rce ]; then
  netlist "$5" "$work/stripe_channel.v"
  netlists+=("$work/stripe_channel.v")
fi

# cell models
# Yosys builds every cell's function from the kit's Liberty, except the clock gates, whose
# model is the testbench's.
libs=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for flavor in RVT LVT SLVT; do
    found=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${flavor}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$found" ] || fail "no TT Liberty for $family $flavor in $flow_home/platforms/asap7"
    libs+=("$found")
  done
done
script="$work/cells.ys"
: >"$script"
for lib in "${libs[@]}"; do
  echo "read_liberty -ignore_miss_func $lib" >>"$script"
done
echo "delete ICG*" >>"$script"
echo "write_verilog -noattr $work/cells.v" >>"$script"
timeout 600 yosys -q -s "$script" >"$work/cells.log" 2>&1 || fail "cell models failed, see $work/cells.log"
{
  echo "// clock gate cells on the testbench's model, written by flow/check/scan_sim.sh"
  for gate in $(zgrep -ho 'cell (ICG[A-Za-z0-9_]*)' "${libs[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u); do
    echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
    echo "  asap7_icg model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
  done
} >"$work/gates.v"

# physical cells
# Taps and the like have no Liberty function and no pins, so they get empty modules.
defined=$(cat "$work/cells.v" "$work/gates.v" "${netlists[@]}" "$root"/tb/fakeram7_*.sv \
  | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(cat "${netlists[@]}" | sed -n 's/^ \([A-Za-z_][A-Za-z0-9_]*\) [^ ].* (.*/\1/p' \
  | grep -v -x -E 'input|output|inout|wire|assign|module' | sort -u)
: >"$work/physical.v"
echo "// cells without function, written by flow/check/scan_sim.sh" >>"$work/physical.v"
for cell in $(comm -13 <(echo "$defined") <(echo "$used")); do
  if grep -h "^ $cell " "${netlists[@]}" | grep -q -v '();$'; then
    fail "no model for $cell, which has connections"
  fi
  echo "module $cell (); endmodule" >>"$work/physical.v"
done

# chain lengths
# Block chain 4 + 4k + c of the top is chain c of channel k.
lists=("$4")
[ "$level" = pavonite_rce ] && lists+=("$6")
for list in "${lists[@]}"; do
  awk '/^#/ || /^  [^ ]/ { next } $1 == "chain" && NF == 4 && $4 > 0 { chains++; next }
       { print "unparsed: " $0; bad = 1 } END { exit bad || chains != 4 }' "$list" \
    || fail "$list is not a list of 4 chains"
done
awk '$1 == "chain" { print "chain", $2, $4 }' "$4" >"$work/lengths.txt"
if [ "$level" = pavonite_rce ]; then
  for k in 0 1 2 3; do
    awk -v k=$k '$1 == "chain" { print "chain", 4 + 4 * k + $2, $4 }' "$6" >>"$work/lengths.txt"
  done
fi
cat "$work/lengths.txt"

# every scan flop on a chain
flops=$(grep -c '^ SDF' "$work/$level.v")
if [ "$level" = pavonite_rce ]; then
  flops=$((flops + 4 * $(grep -c '^ SDF' "$work/stripe_channel.v")))
fi
stitched=$(awk '{ total += $3 } END { print total + 0 }' "$work/lengths.txt")
[ "$flops" -eq "$stitched" ] || fail "$flops scan flops in the netlist, $stitched on the chains"
echo "$flops scan flops, all on chains"

# build
defines=()
[ "$level" = pavonite_rce ] && defines=(+define+RCE_SCAN_TOP)
rm -rf "$work/obj"
timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY --top-module rce_scan_tb --Mdir "$work/obj" \
  "${defines[@]}" "$work/cells.v" "$work/gates.v" "$work/physical.v" \
  "$root/tb/asap7_icg.sv" "$root"/tb/fakeram7_*.sv "${netlists[@]}" "$root/tb/rce_scan_tb.sv" \
  >"$work/build.log" 2>&1 || fail "the Verilator build failed or timed out, see $work/build.log"

# shift
timeout "$run_timeout" "$work/obj/Vrce_scan_tb" +chains="$work/lengths.txt" >"$work/run.log" 2>&1
status=$?
grep -v '^SCAN SIM' "$work/run.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
[ "$(grep '^SCAN SIM' "$work/run.log" | tail -n 1)" = "SCAN SIM PASS" ] || fail "a chain does not shift"
echo "SCAN SIM PASS"
