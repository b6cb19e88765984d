#!/bin/bash
# Workload power of a placed, clocked or routed database, ahead of the sign-off.
#   bash scripts/power_estimate.sh ODB SDC SIGNED_OFF_ACTIVITY OUT [SPEF]
# Runs from the root of a project tree, whose RTL, bench and cases run the workload.
# The clock gates' enables come from that RTL run (SAIF), the ports and named
# registers from the sign-off's annotation of release 3.0 (scripts/power_activity.py),
# and OpenSTA propagates the rest at the typical corner, with placement parasitics or
# the SPEF given. It is an estimate for comparing databases by one method; only the
# sign-off's power check signs off. The last line is POWER ESTIMATE <mW> or
# POWER ESTIMATE FAIL.
set -u

odb=$1
sdc=$2
signed_off=$3
out=$4
spef=${5:-}
period=${BBF_CORE_PERIOD:-6.667}
threads=${BBF_THREADS:-4}
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "$1"
  echo "POWER ESTIMATE FAIL"
  exit 1
}

for file in "$odb" "$sdc" "$signed_off" tb/bbf_tb.sv design.json; do
  [ -f "$file" ] || fail "not found: $file"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# workload on the RTL, with the enables of every clock gate
cat > "$out/power_top.sv" <<EOF
module power_top;
  bbf_tb bench ();

  initial begin
    \$dumpfile("$out/toggles.saif");
    \$dumpvars(0, bench.dut);
  end
endmodule
EOF

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="$cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v
$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
timeout 1800 verilator --binary --timing --trace-saif --timescale 1ns/1ps -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module power_top --Mdir "$out/obj" -o bench \
  "$out/power_top.sv" tb/bbf_tb.sv $rtl $models > "$out/build.log" 2>&1 \
  || fail "bench not built, see $out/build.log"
timeout 1800 "$out/obj/bench" +test=workload +period_ns="$period" > "$out/run.log" 2>&1 \
  || fail "workload run failed, see $out/run.log"
grep -q "BENCH PASS" "$out/run.log" || fail "workload run did not pass, see $out/run.log"
python3 "$root/scripts/power_activity.py" "$out/toggles.saif" "$signed_off" "$period" \
  > "$out/activity.tcl" 2> "$out/activity.log" || fail "no activity, see $out/activity.log"

# power at the typical corner
lib="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_libs="$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
if [ -n "$spef" ]; then
  parasitics="read_spef $spef"
else
  parasitics="source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement"
fi
BBF_CORE_PERIOD=$period openroad -no_init -no_splash -exit -threads "$threads" > "$out/power.log" 2>&1 <<EOF || fail "power not reported, see $out/power.log"
foreach lib [list $lib $sram_libs] { read_liberty \$lib }
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]
$parasitics

proc bbf_activity {inst port activity duty} {
  if {\$inst eq ""} {
    set pins [get_ports -quiet \$port]
  } else {
    set pins [get_pins -quiet "\$inst/\$port"]
  }
  if {[llength \$pins] > 0} {
    incr ::annotated
    if {\$inst eq ""} {
      set_power_activity -input_ports \$pins -activity \$activity -duty \$duty
    } else {
      set_power_activity -pins \$pins -activity \$activity -duty \$duty
    }
  }
}

proc bbf_gate {inst activity} {
  set pin [get_pins -quiet "\$inst/GCLK"]
  if {[llength \$pin] == 0} {
    error "power estimate: no clock gate \$inst in the database"
  }
  set_power_activity -pins \$pin -activity \$activity -duty [expr {0.25 * \$activity}]
  incr ::gates
}

set ::annotated 0
set ::gates 0
source $out/activity.tcl
puts "annotated \$::annotated pins and \$::gates gates"
report_power -digits 4
set table [open $out/instances.tsv w]
puts \$table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power \$inst [sta::cmd_scene]] internal switching leakage total
  puts \$table [join [list [get_full_name \$inst] [get_property \$inst ref_name] \$internal \$switching \$leakage \$total] \t]
}
close \$table
EOF
total=$(awk '$1 == "Total" {print $5 * 1000; exit}' "$out/power.log")
[ -n "$total" ] || fail "no total in $out/power.log"
grep "^annotated" "$out/power.log"
sed -n '/^Group/,/^Total/p' "$out/power.log"
echo "POWER ESTIMATE $total mW"
