set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# ABSTRACT IN A FRESH DATABASE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster hle]
if {$master eq "NULL"} {
  error "read_back: no macro hle in $::env(VIEW_LEF)"
}
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], expected BLOCK"
}

# SIGNAL PINS ON THEIR EDGES
# Channels 0 and 1 on the west edge, 2 and 3 on the east, the link on the south
# and everything else on the north, on the layers of the specification's
# floorplan.
set edge_layers {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies $name $type
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend failures "$name has a shape on [[$box getTechLayer] getName], expected M9 only"
        }
      }
    }
    continue
  }
  dict set pins $name [$mterm getIoType]
  switch -regexp -- $name {
    {^mem[01]_} { set side west }
    {^mem[23]_} { set side east }
    {^lnk_} { set side south }
    default { set side north }
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set at [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
      if {![dict get $at $side] || $layer ni [dict get $edge_layers $side]} {
        lappend failures "$name on $layer at ([$box xMin] [$box yMin]) is not on the $side edge on [dict get $edge_layers $side]"
      }
    }
  }
  if {!$shapes} {
    lappend failures "$name has no shape"
  }
}
if {[dict keys $supplies] ne {VDD VSS} && [dict keys $supplies] ne {VSS VDD}} {
  lappend failures "supply pins [dict keys $supplies], expected VDD and VSS"
}

# OBSTRUCTIONS
# Every routing layer up to M8 is covered over the whole outline. M9 carries only
# the supply straps and stays open between them.
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $covered} {
    lappend failures "no obstruction over the whole outline on $layer"
  }
}
puts [format "read_back: hle %.3f x %.3f um, %d signal pins, supplies %s, covered %s" \
  [expr {$width / 1000.0}] [expr {$height / 1000.0}] [dict size $pins] [dict keys $supplies] $covered]

# NETLIST AGAINST THE ABSTRACT
if {$::env(VIEW_NETLIST) ne ""} {
  read_verilog $::env(VIEW_NETLIST)
  link_design hle
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $supplies [$bterm getName]]} {
      dict set ports [$bterm getName] [$bterm getIoType]
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend failures "LEF pin $name is no port of the netlist"
    } elseif {[dict get $ports $name] ne [dict get $pins $name]} {
      lappend failures "$name is [dict get $pins $name] in the LEF and [dict get $ports $name] in the netlist"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend failures "netlist port $name has no LEF pin"
    }
  }
  set physical 0
  set instances 0
  foreach inst [$block getInsts] {
    incr instances
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr physical
    }
  }
  puts "read_back: $::env(VIEW_NETLIST) linked, [dict size $ports] signal ports, $instances instances, $physical physical-only"
  if {!$instances} {
    lappend failures "no instances in the netlist"
  }
  if {[string match *physical* $::env(VIEW_NETLIST)] != ($physical > 0)} {
    lappend failures "$physical physical-only instances in $::env(VIEW_NETLIST)"
  }
}

foreach failure $failures {
  puts "read_back: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "read_back: PASS"
