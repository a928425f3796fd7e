# Final database of the ECO, with its parasitics extracted by the kit update's rules
source flow/kit.tcl
source flow/timing.tcl
source eco/eco_common.tcl

read_db $eco_dir/3_route.odb

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

set_cut_resistance $::env(ECO_KIT)/setRC.tcl
extract_parasitics -ext_model_file $::env(ECO_KIT)/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
