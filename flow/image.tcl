read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(IMAGE_DEF)]} {
  write_def $::env(IMAGE_DEF)
}

proc centre {inst} {
  set box [$inst getBBox]
  format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
}

# ECLK TREE
# One line per cell of the tree and per clock pin that it drives, from the OR
# of the clock selector down: kind, instance, master, x, y in um, depth, driver.
# Buffers, inverters and clock gates (through CLK) belong to the tree and
# anything else they drive is a sink.
set output [open $::env(IMAGE_TREE) w]
set die [$block getDieArea]
puts $output [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}

proc walk {driver net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      puts $::output "node [$inst getName] $master [centre $inst] $depth [$driver getName]"
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          walk $inst [$next getNet] [expr {$depth + 1}]
        }
      }
    } else {
      puts $::output "sink [$inst getName] $master [centre $inst] $depth [$driver getName]"
    }
  }
}

# The selector's output inverter is where eclk is defined, as in the constraints.
set roots {}
foreach inst [$block getInsts] {
  if {[string match *clock_select*eclk_driver [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 1} {
  error "image: expected one eclk driver in the clock selector, found [llength $roots]"
}
set root [lindex $roots 0]
puts $output "root [$root getName] [[$root getMaster] getName] [centre $root] -1 -"
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    walk $root [$iterm getNet] 0
  }
}
close $output
puts "image: eclk tree of $::env(IMAGE_DB) in $::env(IMAGE_TREE)"
