# Hand-off views of the routed block: one corner's timing view a session, the abstract with the slow one
source [file dirname [info script]]/kit.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Libraries of this corner only
# With several corners loaded, a view can take the slow clock-to-output at the fast corner,
# which hides hold misses in the parent.
switch $corner {
  slow {
    set libs $slow_libs
  }
  typical {
    set libs {}
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
      }
    }
    lappend libs $platform_dir/lib/NLDM/$sram_master.lib
  }
  fast {
    source [file dirname [info script]]/timing.tcl
    set libs $fast_libs
  }
  default {
    error "views: VIEW_CORNER is $corner, which is neither slow, typical nor fast"
  }
}

read_db $::env(VIEWS_SOURCE)/6_final.odb
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(VIEWS_SOURCE)/6_final.spef

# Functional constraints without the port drive
# The parent drives the ports with its own cells, and a driving cell in the view would count
# its delay into every input arc once more.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
# It sources the sign-off command's SDC procedures for the mean clock arrival, so it stays out
# of the hand-off set.
file mkdir $views_dir/work
set view_sdc $views_dir/work/model_constraints_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name issue_queue_$corner $views_dir/issue_queue_$corner.lib

# Abstract, netlist and the constraints as applied, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/issue_queue.lef
  write_verilog $views_dir/issue_queue.v
  write_sdc -map_hpins $views_dir/issue_queue.sdc
}
