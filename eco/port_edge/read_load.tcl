# Read data load on flops alone
# Sourced by the patch stage after the new cones are in. The read data register's load select
# and its clock gate's enable come from one AND of the serve net and the inverted write level,
# which is not a register or clock gate endpoint, so the cones leave it. We replace that AND by
# one of the synchronized request, the inverted acknowledge and the inverted write level, so
# that the asynchronous core reset no longer reaches the load. The synthesized and routed
# netlists then differ only in how this AND is built, and the equivalence check compares them.

set request_low [pin_net [find_inst {u_registers.u_req_sync.q$_DFF_P_}] QN]
set ack_low [pin_net [find_inst {u_registers.ack$_DFFE_PP_}] QN]
set write_low [pin_net [find_inst {u_axi.req_write$_DFFE_PP_}] QN]

# Old load AND
# It is found from the clock gate's enable, an OR of the load and the reset, through the
# buffers that repair put on the load.
proc buffered_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [pin_net $driver A]
  }
}

set rdata_gate ""
foreach inst [$block getInsts] {
  if {[string match {u_registers.u_rdata_gate.*} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set rdata_gate $inst
  }
}
if {$rdata_gate eq ""} {
  error "patch: no clock gate of the read data register"
}
lassign [buffered_source [pin_net $rdata_gate ENA]] enable_net enable_or
if {$enable_or eq "" || ![string match OR2* [[$enable_or getMaster] getName]]} {
  error "patch: the read data gate's enable is not an OR"
}

set load_and ""
foreach pin {A B} {
  lassign [buffered_source [pin_net $enable_or $pin]] net driver
  if {$driver eq "" || ![string match AND2* [[$driver getMaster] getName]]} continue
  foreach input {A B} {
    if {[pin_net $driver $input] eq $write_low} {
      set load_and $driver
      set load_net $net
      set serve_net [pin_net $driver [expr {$input eq "A" ? "B" : "A"}]]
    }
  }
}
if {$load_and eq ""} {
  error "patch: no AND of the serve net and the inverted write level drives the read data gate"
}

# The serve net must be the AND of the request, the acknowledge, the flag and the reset.
set serve_driver ""
foreach iterm [$serve_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set serve_driver [$iterm getInst]
  }
}
set serve_inputs {}
foreach iterm [$serve_driver getITerms] {
  if {[$iterm isInputSignal]} {
    lappend serve_inputs [$iterm getNet]
  }
}
if {$ack_low ni $serve_inputs} {
  error "patch: the load AND's other input [$serve_net getName] is not the serve net"
}

# Request level, high
# The serve AND already takes it from an inverter of the synchronizer's output.
set request_high ""
foreach iterm [$request_low getITerms] {
  set inverter [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inverter getMaster] getName]]} {
    set request_high [pin_net $inverter Y]
  }
}
if {$request_high eq ""} {
  error "patch: the synchronized request has no inverter"
}

# New load AND, of the old one's drive, where the old one stood
regsub {^AND2} [[$load_and getMaster] getName] AND3 load_master
set location [$load_and getLocation]
set orient [$load_and getOrient]
[$load_and findITerm Y] disconnect
odb::dbInst_destroy $load_and

set read_load [odb::dbInst_create $block [$db findMaster $load_master] eco_edge_read_load]
if {$read_load eq "NULL"} {
  error "patch: cannot create the read load AND of $load_master"
}
$read_load setOrient $orient
$read_load setLocation {*}$location
$read_load setPlacementStatus PLACED
foreach {pin net} [list A $request_high B $ack_low C $write_low Y $load_net] {
  [$read_load findITerm $pin] connect $net
}
puts "patch: the read data load [$load_net getName] is now an AND of the request, the acknowledge and the write level"

incr swept [sweep_dead $dead_before]
