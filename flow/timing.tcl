# Corners, clock measurements and settings shared by the stages from the clock tree on

# Fast corner libraries (FF, 0.77 V, 0 C) of the same dates as the sign-off's
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The payload macro has only its typical view, which both corners take.
lappend fast_libs $platform_dir/lib/NLDM/$sram_master.lib

proc read_corner_libs {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Fillers and decap cells of every threshold voltage
set filler_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Hold is repaired to this margin at both corners, since extraction after routing and the
# sign-off's own reading of the fast corner can each take a few picoseconds off.
set hold_margin 12

# Scan enable free for hold repair
# The functional constraints hold scan_en at 0, which hides every shift path (QN to SI). The
# shift mode cannot be timed here instead, because with SE at 1 the timer passes no rising
# edge through the clock gates. Releasing scan_en puts both the functional and the shift
# paths under hold repair in one pass. Its own paths are cut while it is free, since both
# modes hold it constant and hold buffers on it would be wasted.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Worst slack of one corner, setup (max) or hold (min), over all path groups
proc corner_worst_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
  set worst ""
  foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_corner_slacks {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s corner, worst setup slack %s ps, worst hold slack %s ps" $stage $corner \
      [corner_worst_slack $corner max] [corner_worst_slack $corner min]]
  }
}

# Late arrival of the rising clk edge at a pin, at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Insertion delay and skew at the entry arrays
# These are the registers of queue_bank, which the port queues name gen_bank[b].u_bank.
proc entry_array_latency {} {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name [$pin instance]]
    if {![regexp {(^|[./])gen_bank\[[0-9]+\][./]u_bank[./]} $name]} continue
    if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend latencies $arrival
    }
  }
  if {![llength $latencies]} {
    error "no queue_bank register has a clk arrival"
  }
  set insertion [tcl::mathfunc::max {*}$latencies]
  set shortest [tcl::mathfunc::min {*}$latencies]
  format "entry arrays: %d registers, insertion %.1f ps (limit 350), shortest %.1f ps, skew %.1f ps (limit 80)" \
    [llength $latencies] $insertion $shortest [expr {$insertion - $shortest}]
}

# Ports that meet logic
# A switching port must meet buffers or inverters alone. The clocks have their own trees, and
# scan_en and test_mode are constant in both modes.
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {clk s_axi_aclk scan_en test_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}
