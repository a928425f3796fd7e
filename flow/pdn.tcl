# Power grid from the M1 and M2 rails up to the M8 and M9 straps that bring power in
source [file dirname [info script]]/kit.tcl

read_db $layout_dir/1_floorplan.odb

# Supplies of every cell and memory
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry power only and take no signals. Their straps are the block's supply pins,
# at half the pitch of the first layout, so that current reaches M7 within 5.4 um of a pin.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0

# Vias
# The default cut arrays break the kit's via spacing above M6, so the cut pitch is set
# there: 78 nm for V6 and V7 (32 nm cuts, 46 nm apart) and 114 nm for V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Payload memories
# Their supply pins are M4 bars across the full width, so M5 straps over each memory
# cross every bar and join the core's M6 straps above. Each memory draws its clock pins'
# energy and its stated 1.3 mW, 6.3 mW in all on a footprint of 6 x 17 um, which the drop
# analysis takes in at the middle of the memory. Through straps of the minimum width and
# the core's M7 straps alone (none crosses some memories) that gave 3.7% of drop on VDD in
# the first sign-off run. So the M5 straps over a memory are wider, for more cuts on each
# bar, and two M7 straps of each supply cross every memory and meet the M8 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [expr {$sram_halo / 2}]
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.4 -pitch 1.8 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.8 -pitch 2.688 -offset 1.0
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078

pdngen

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
