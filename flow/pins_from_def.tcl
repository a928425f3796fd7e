# Pins of a released layout, copied shape for shape

proc copy_pins_from_def {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $path]
  set text [read $handle]
  close $handle

  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    error "pins: $path gives no DEF units"
  }
  if {$def_units != [$block getDbUnitsPerMicron]} {
    error "pins: $path is in $def_units units a micron, the block in [$block getDbUnitsPerMicron]"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: $path has no PINS section"
  }

  set copied {}
  foreach record [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $record -> name]} continue
    # Supply pins come with the power grid, which draws them the same way.
    if {[regexp {\+ USE (POWER|GROUND)} $record]} continue
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)}
    if {![regexp $pattern $record -> layer_name x1 y1 x2 y2 status x y orient]} {
      error "pins: cannot read the shape of $name in $path"
    }
    if {$orient ne "N"} {
      error "pins: $name in $path is turned ($orient)"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $path is no port of the block"
    }
    set layer [$tech findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    dict set copied $name 1
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $copied [$bterm getName]]} {
      error "pins: port [$bterm getName] has no pin in $path"
    }
  }
  puts "pins: [dict size $copied] pins copied from $path"
}
