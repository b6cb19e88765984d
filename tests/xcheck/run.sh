#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/xcheck"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
bench="$root/tests/xcheck/bbf_xcheck_tb.sv"
mkdir -p "$out"

models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v"

for model in $models; do
  if [ ! -f "$model" ]; then
    echo "kit model not found: $model"
    echo "XCHECK FAIL"
    exit 1
  fi
done

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$files" ]; then
  echo "no RTL files in design.json"
  echo "XCHECK FAIL"
  exit 1
fi

# build and run against the RTL under $2, log in $out/$1.log
check() {
  name=$1
  rtl_root=$2
  sources=""
  for file in $files; do
    sources="$sources $rtl_root/$file"
  done

  rm -f "$out/$name.vvp"
  if ! iverilog -g2012 -DFUNCTIONAL -s bbf_xcheck_tb -o "$out/$name.vvp" \
      "$bench" $sources $models > "$out/$name.build.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/$name.build.log"
    echo "$name: build failed" > "$out/$name.log"
    return 1
  fi

  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -q "^XCHECK PASS$" "$out/$name.log" && ! grep -q "^XCHECK FAIL$" "$out/$name.log"
}

# copy the RTL with the first match of a reset assignment deleted
mutate() {
  name=$1
  file=$2
  pattern=$3
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  sed -i "0,/$pattern/{/$pattern/d}" "$out/$name/$file"
  if cmp -s "$root/$file" "$out/$name/$file"; then
    echo "$name: pattern not found in $file"
    return 1
  fi
  diff "$root/$file" "$out/$name/$file"
  return 0
}

if [ "${1:-}" = "--mutant" ]; then
  status=0
  for mutant in "hresp rtl/bbf_ahb.v hresp *<= *1'b0;" \
                "sp_amplitude rtl/bbf_outer.v setpoint_amplitude *<= *18'd0;"; do
    signal=${mutant%% *}
    rest=${mutant#* }
    file=${rest%% *}
    pattern=${rest#* }
    name="mutant_$signal"
    if ! mutate "$name" "$file" "$pattern"; then
      status=1
      continue
    fi
    if check "$name" "$out/$name"; then
      echo "$name: passed, so the check missed the unreset $signal"
      status=1
    elif grep -q "^  $signal  *UNKNOWN" "$out/$name.log"; then
      echo "$name: failed as expected"
      grep "UNKNOWN\|^XCHECK" "$out/$name.log"
    else
      echo "$name: failed without naming $signal (see $out/$name.log)"
      status=1
    fi
  done
  exit $status
fi

if [ $# -ne 0 ]; then
  echo "usage: $0 [--mutant]"
  exit 2
fi

if check real "$root"; then
  status=0
else
  status=1
fi
sed -n '/^core_rst_n released/,$p' "$out/real.log" | grep -v "finish called"
if ! grep -q "^XCHECK" "$out/real.log"; then
  cat "$out/real.log"
  echo "XCHECK FAIL"
fi
exit $status
