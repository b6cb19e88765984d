# Sourced by the flow's synthesis after elaboration, ahead of the synthesis script.
#
# 1. Registers that the RTL marks (* keep *) keep their own flip-flops: the
#    keep attribute is moved from the register's wire onto the flip-flop cell that
#    drives it, which stops opt_merge folding equal copies (the lanes' local stall,
#    run and flush) into one flop that would then drive every lane across the die.
# 2. Register arrays are mapped to flip-flops word by word here, before the
#    coarse passes widen their write ports, so each flip-flop is named after its
#    RTL word (file_b[10][3], not file_b[0][183]) and the RTL comparison of the
#    sign-off matches it by name.
yosys proc
select -set kept_wires a:keep w:* %i
select -set kept_ffs @kept_wires %ci1 t:\$*dff* %i
set wire_count [llength [split [string trim [yosys tee -q -s result.string select -list @kept_wires]] "\n"]]
set ff_count [llength [split [string trim [yosys tee -q -s result.string select -list @kept_ffs]] "\n"]]
if {$ff_count < $wire_count} {
  error "synth_canonicalize: $wire_count registers are marked keep but only $ff_count flip-flops drive them"
}
setattr -set keep 1 @kept_ffs
yosys tee -q -o $::env(REPORTS_DIR)/synth_kept_registers.txt select -list @kept_ffs
select -clear
memory_collect
memory_map
opt_clean
