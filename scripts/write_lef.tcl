read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# M9 HOLDS ONLY THE SUPPLY PINS
# The block's M9 shapes are its VDD and VSS straps, which are also its pins, so
# the gaps between them are free for the chip and M9 gets no blanket obstruction.
# Anything else on M9 stops the script.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set strays 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
          && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
        incr strays
      }
    }
  }
}
if {$strays ||  ![llength $pin_boxes]} {
  error "write_lef: $strays M9 shapes are not supply pins, [llength $pin_boxes] pin shapes on M9"
}

# ABSTRACT
# Every other layer that the block uses is obstructed over the whole outline.
set raw $::env(VIEW_OUT).raw
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set blanket [format "    LAYER M9 ;\n     RECT  0 0 %g %g ;\n" [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]]
if {[string first $blanket $text] < 0} {
  error "write_lef: no blanket obstruction on M9 in the abstract"
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [string map [list $blanket ""] $text]
close $file
file delete $raw
puts "write_lef: $::env(VIEW_OUT), [llength $pin_boxes] supply pin shapes on M9"
