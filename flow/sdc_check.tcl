# Record every object pattern in the constraints that matches nothing

namespace eval sdc_check {
  variable unmatched {}
  variable value_options {-filter -hsc -of_objects}
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_check::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    set quiet 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in $::sdc_check::value_options} {
        lappend options $word [lindex $args [incr i]]
      } elseif {$word eq "-quiet"} {
        set quiet 1
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }

    # Patterns are tried one at a time, so that one dead name in a list still shows.
    if {!$quiet && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::sdc_check::real_COMMAND -quiet {*}$options $pattern]]} {
          lappend ::sdc_check::unmatched "COMMAND $pattern"
        }
      }
    }
    ::sdc_check::real_COMMAND {*}$args
  }]
}
