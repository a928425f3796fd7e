# One unit into generic gates for the edge benches, run by yosys -c
yosys -import

set top $::env(UNIT_TOP)
set source $::env(UNIT_SOURCE)
set netlist $::env(UNIT_NETLIST)

# Sources of one unit
set files {}
set list [open $::env(UNIT_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files $source/[string trim $line]
  }
}
close $list

# The kit's clock gates stay black boxes, and the simulation takes their model.
set icg_model $source/tb/kit_models/asap7_icg.sv
set blackboxes {}
foreach cell {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC} {
  lappend blackboxes --blackboxed-module ${cell}_ASAP7_75t_R
}
read_slang {*}$files $icg_model --top $top {*}$blackboxes
hierarchy -check -top $top

# Simple gates and plain flops
# Enables and synchronous resets become multiplexers and gates in front of each flop, so
# every bit of a register reaches its load condition through a gate of its own.
synth -flatten -top $top
dfflegalize -cell {$_DFF_P_} x
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
check -assert
stat
write_verilog -noattr -noexpr $netlist
