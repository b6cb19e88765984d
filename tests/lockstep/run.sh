#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/lockstep"
cd "$root"

new_rtl=${BBF_LOCKSTEP_RTL:-rtl}
old_rtl=${BBF_LOCKSTEP_REFERENCE_RTL:-reference/release-3.0/rtl}
design=${BBF_LOCKSTEP_DESIGN:-design.json}
period=6.667
run_seconds=300
out="$root/build/lockstep"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

fail() {
  echo "$1"
  echo "LOCKSTEP FAIL"
  exit 1
}

mode=lockstep
case "${1:-}" in
  "") ;;
  --counts) mode=activity ;;
  *) echo "usage: $0 [--counts]"; exit 2 ;;
esac
[ $# -le 1 ] || { echo "usage: $0 [--counts]"; exit 2; }

# kit models
# Verilator 5 takes the kit's ihp_latch primitive, so sg13g2_slgcp_1 behind
# bbf_clock_gate runs as the kit's own latch model and needs no stand-in.
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v"

for model in $models; do
  [ -f "$model" ] || fail "kit model not found: $model"
done

for directory in "$new_rtl" "$old_rtl"; do
  [ -d "$directory" ] || fail "RTL folder not found: $directory"
done

# bench description
[ -f "$design" ] || fail "design description not found: $design"
read_design() {
  python3 - "$design" "$@" <<'END'
import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
END
}

files=$(read_design files) || fail "no file list in $design"
bench_files=$(read_design bench files) || fail "no bench files in $design"
bench_top=$(read_design bench top) || fail "no bench top in $design"
mapfile -t runs < <(read_design bench plusargs)
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in $design"

if [ "$mode" = activity ]; then
  selected=()
  for plusargs in "${runs[@]}"; do
    [ "$plusargs" = "+test=workload" ] && selected+=("$plusargs")
  done
  [ ${#selected[@]} -eq 1 ] || fail "no +test=workload run in $design"
  runs=("${selected[@]}")
fi

# renamed copies and the top that compares them
mkdir -p "$out"
rm -rf "$out/release_3_1" "$out/release_3_0" "$out/bbf.sv" "${out:?}/$mode"
mkdir -p "$out/$mode"
if ! python3 "$here/wrap.py" --new "$new_rtl" --old "$old_rtl" --out "$out" $files > "$out/sources.txt"; then
  fail "the renamed copies could not be written"
fi
mapfile -t sources < "$out/sources.txt"

# build
defines=""
[ "$mode" = activity ] && defines="-DBBF_LOCKSTEP_ACTIVITY"
obj="$out/$mode/obj"
if ! verilator --binary -j 4 --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Werror-MODDUP \
    -DFUNCTIONAL $defines --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    --Mdir "$obj" -o bench --top-module "$bench_top" -I"$here" -I"$root/tb" \
    "${sources[@]}" $bench_files $models > "$out/$mode/build.log" 2>&1; then
  grep -E "%Error" "$out/$mode/build.log" | head -20
  fail "build failed (see $out/$mode/build.log)"
fi

# runs
ulimit -c 0
status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$mode/run.$name.log"

  timeout "$run_seconds" "$obj/bench" +verilator+seed+1 +verilator+rand+reset+0 $plusargs "+period_ns=$period" \
    > "$log" 2>&1
  code=$?

  miss=$(grep -m1 "^LOCKSTEP MISS " "$log")
  mismatch=$(grep -m1 -e "MISMATCH" -e "^BENCH FAIL" "$log")
  last=$(sed "/^activity /,/^end of activity/d" "$log" | grep -v -e "^- " -e "^LOCKSTEP EDGES " -e "^\s*$" | tail -n 1)
  edges=$(grep -m1 "^LOCKSTEP EDGES " "$log")
  if [ -n "$miss" ]; then
    echo "LOCKSTEP MISS run=$plusargs ${miss#LOCKSTEP MISS }"
    status=1
  elif [ $code -eq 124 ]; then
    echo "LOCKSTEP FAIL run=$plusargs timed out after $run_seconds s"
    status=1
  elif [ -n "$mismatch" ]; then
    echo "LOCKSTEP FAIL run=$plusargs bench failed on both releases: $mismatch"
    status=1
  elif [ $code -ne 0 ]; then
    echo "LOCKSTEP FAIL run=$plusargs ended with status $code: $last"
    status=1
  elif [ "$last" != "BENCH PASS" ]; then
    echo "LOCKSTEP FAIL run=$plusargs ended without BENCH PASS: $last"
    status=1
  elif ! echo "$edges" | grep -q "^LOCKSTEP EDGES core=[1-9][0-9]* fabric=[1-9][0-9]*$"; then
    echo "LOCKSTEP FAIL run=$plusargs compared no edges"
    status=1
  else
    echo "LOCKSTEP PASS run=$plusargs ${edges#LOCKSTEP EDGES }"
  fi

  if [ "$mode" = activity ]; then
    sed -n "/^activity /,/^end of activity/p" "$log" | grep -v "^end of activity"
  fi
done

if [ $status -eq 0 ]; then
  echo "LOCKSTEP PASS"
else
  echo "LOCKSTEP FAIL"
fi
exit $status
