#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/control"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$out"
cd "$root"

if [ ! -f "$cells/sg13g2_stdcell.v" ]; then
  echo "FAIL: standard-cell models not found under $cells"
  exit 1
fi

iverilog -g2012 -o "$out/frontend_tb" tests/unit/control/frontend_tb.sv rtl/bbf_frontend.v rtl/bbf_prefix_adder.v

iverilog -g2012 -o "$out/commit_tb" tests/unit/control/commit_tb.sv \
  rtl/bbf_regs.v rtl/bbf_sync.v rtl/bbf_clock_gate.v \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2>&1 | grep -v "sorry: ifnone" || true

iverilog -g2012 -o "$out/ahb_tb" tests/unit/control/ahb_tb.sv \
  rtl/bbf_ahb.v rtl/bbf_regs.v rtl/bbf_sync.v rtl/bbf_reset_sync.v rtl/bbf_clock_gate.v \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2>&1 | grep -v "sorry: ifnone" || true

status=0
for bench in frontend_tb commit_tb ahb_tb; do
  if [ ! -f "$out/$bench" ]; then
    echo "$bench: not built"
    status=1
    continue
  fi
  vvp -n "$out/$bench" > "$out/$bench.log" 2>&1 || true
  if grep -q "^TEST PASS" "$out/$bench.log" && ! grep -q "FAIL" "$out/$bench.log"; then
    echo "$bench: pass"
  else
    echo "$bench: FAIL (see $out/$bench.log)"
    status=1
  fi
done
exit $status
