#!/bin/sh
set -u

# every SRAM control and address input is reached only from registers that change at a
# clock edge; run from the tree root, on the RTL under $1 (default: the tree itself) or
# on a gate-level netlist with --netlist FILE
root=$(pwd)
netlist=""
base=.
if [ "${1:-}" = "--netlist" ]; then
  netlist=${2:-}
  if [ ! -f "$netlist" ]; then
    echo "netlist not found: $netlist"
    echo "SRAM CONTROLS FAIL"
    exit 1
  fi
elif [ -n "${1:-}" ]; then
  base=$1
fi
out="$root/build/sram_controls"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
mkdir -p "$out"

libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
for library in $libraries; do
  if [ ! -f "$library" ]; then
    echo "kit library not found: $library"
    echo "SRAM CONTROLS FAIL"
    exit 1
  fi
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
if [ -z "$files" ]; then
  echo "no RTL files in design.json"
  echo "SRAM CONTROLS FAIL"
  exit 1
fi

script="$out/elaborate.ys"
: > "$script"
for library in $libraries; do
  echo "read_liberty -lib $library" >> "$script"
done
if [ -n "$netlist" ]; then
  echo "read_verilog $netlist" >> "$script"
else
  sources=""
  for file in $files; do
    sources="$sources $base/$file"
  done
  echo "read_verilog -sv $sources" >> "$script"
fi
cat >> "$script" <<END
hierarchy -check -top $top
proc
flatten
opt_clean
write_json $out/netlist.json
END

if ! yosys -q -l "$out/elaborate.log" "$script" > /dev/null 2>&1; then
  echo "yosys failed, see $out/elaborate.log"
  echo "SRAM CONTROLS FAIL"
  exit 1
fi
python3 "$root/tests/sram_controls/check.py" "$out/netlist.json" "$top" '^RM_IHPSG13_' $libraries
