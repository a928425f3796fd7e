# Traces the scan chains of a routed database, for the shift simulation
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]
}

# Buffers pass a chain unchanged and inverters flip it.
proc inversion_of {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  return ""
}

# Every scan input or port reached from a net through buffers and inverters alone
proc chain_loads {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
          }
          continue
        }
        set inversion [inversion_of $inst]
        if {$inversion eq ""} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set output_net [$output getNet]
          if {[dict exists $seen [$output_net getName]]} continue
          dict set seen [$output_net getName] 1
          lappend next [list $output_net [expr {$inversions + $inversion}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# Chains
set faults {}
set visited [dict create]
set plusargs {}
set table {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inverters 0
  set ended 0
  while {!$ended} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain: [$net getName] reaches [llength $loads] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on $object"
      }
      set ended 1
      continue
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      lappend faults "chain $chain: $name is reached twice"
      break
    }
    dict set visited $name $chain
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain: $name has an open QN"
      break
    }
  }
  if {!$ended} continue

  # Each scan flop passes SI to QN inverted.
  set invert [expr {($length + $inverters) % 2}]
  lappend table [format "chain %d  length %d  inverters %d  scan_out %s" $chain $length $inverters \
    [expr {$invert ? "inverted" : "true"}]]
  lappend plusargs "+length$chain=$length" "+invert$chain=$invert"
}

set chained [dict size $visited]
if {$chained != $scan_flops} {
  lappend faults "the chains hold $chained of the $scan_flops scan flops"
}

set handle [open $out_dir/chains.txt w]
puts $handle [join $table "\n"]
puts $handle "scan flops $scan_flops, chained $chained"
close $handle
set handle [open $out_dir/chains.args w]
puts $handle [join $plusargs "\n"]
close $handle
puts [join $table "\n"]

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL scan_chains $fault"
  }
  exit 1
}
puts "scan_chains: $chained scan flops in 8 chains"
