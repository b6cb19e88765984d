#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/scan"
out="$root/build/scan"
threads=4

mutant=0
if [ "${1:-}" = "--mutant" ]; then
  mutant=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--mutant] DATABASE.odb [CHAINS.txt]"
  exit 2
fi

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

database=$1
# the stitch step writes the chain order into the reports folder of its variant
chains=${2:-$(dirname "$database" | sed 's#/results/#/reports/#')/scan_chains.txt}
[ -f "$database" ] || fail "database not found: $database"
[ -f "$chains" ] || fail "chain file not found: $chains"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done

cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
[ -f "$cells" ] || fail "kit Liberty not found: $cells"

# chain lengths, one plusarg each
lengths=""
count=0
for entry in $(awk '/^chain / { print $2 ":" $4 }' "$chains"); do
  chain=${entry%%:*}
  length=${entry#*:}
  [ "$chain" = "$count" ] || fail "chain $chain out of order in $chains"
  lengths="$lengths +length$chain=$length"
  count=$((count + 1))
done
[ "$count" -eq 8 ] || fail "$count chains in $chains, 8 expected"

# cell models
# read_liberty gives the flops and gates, but no model for the integrated clock gate,
# which comes from the hand-written sg13g2_slgcp_1.v. The SRAMs are stubs with their
# outputs low, since no SRAM output reaches a scan path.
mkdir -p "$out"
macros=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  [ -f "$sram/${macro}_typ_1p20V_25C.lib" ] || fail "kit Liberty not found: $sram/${macro}_typ_1p20V_25C.lib"
  macros="$macros read_liberty -lib $sram/${macro}_typ_1p20V_25C.lib;"
done
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read $cells (see $out/models.log)"
yosys -q -l "$out/stubs.log" -p "$macros setattr -mod -unset blackbox =A:blackbox; setundef -zero -undriven; write_verilog -noattr $out/srams.v" \
  > /dev/null 2>&1 || fail "yosys could not write the SRAM stubs (see $out/stubs.log)"

# netlist from the database, built and shifted in $out/$1
shift_test() {
  name=$1
  fault=$2
  work="$out/$name"
  rm -rf "$work"
  mkdir -p "$work"

  if ! BBF_ODB="$database" BBF_CHAINS="$chains" BBF_NETLIST="$work/bbf.v" BBF_SCAN_MUTANT="$fault" \
      openroad -no_init -no_splash -exit -threads $threads "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1; then
    tail -5 "$work/netlist.log"
    echo "$name: netlist not written (see $work/netlist.log)"
    return 1
  fi
  grep "^mutant:" "$work/netlist.log"

  if ! verilator --binary -j $threads --top-module bbf_scan_tb -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$work/obj" -o bbf_scan \
      "$here/bbf_scan_tb.sv" "$work/bbf.v" "$here/sg13g2_slgcp_1.v" "$out/cells.v" "$out/srams.v" \
      > "$work/build.log" 2>&1; then
    grep "%Error" "$work/build.log" | head -5
    echo "$name: build failed (see $work/build.log)"
    return 1
  fi

  "$work/obj/bbf_scan" $lengths > "$work/shift.log" 2>&1
  grep -E "^chain|^SCAN" "$work/shift.log"
  grep -q "^SCAN PASS$" "$work/shift.log"
}

if [ $mutant -eq 1 ]; then
  status=0
  for fault in "cut 3 100" "bypass 7 50"; do
    name="mutant_$(echo "$fault" | tr ' ' '_')"
    kind=${fault%% *}
    chain=$(echo "$fault" | cut -d' ' -f2)
    if shift_test "$name" "$fault"; then
      echo "$name: passed, so the shift test missed the fault"
      status=1
    elif [ "$kind" = "cut" ] && grep -q "^chain $chain .*not returned.*MISS$" "$out/$name/shift.log"; then
      echo "$name: failed as expected"
    elif [ "$kind" = "bypass" ] && grep -q "^chain $chain .*returned after.*MISS$" "$out/$name/shift.log"; then
      echo "$name: failed as expected"
    else
      echo "$name: failed without naming chain $chain (see $out/$name)"
      status=1
    fi
  done
  exit $status
fi

echo "database $database"
echo "chains   $chains"
if shift_test shift ""; then
  exit 0
fi
grep -q "^SCAN" "$out/shift/shift.log" 2>/dev/null || echo "SCAN FAIL"
exit 1
