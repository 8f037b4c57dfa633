set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set scan_tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend scan_tree_macros [$inst getBBox]
  }
}

# Moves a point off the macros, to the nearest side of each.
proc scan_tree_clear {x y} {
  set halo [expr {round($::scan_tree_macro_halo * $::db_units)}]
  foreach box $::scan_tree_macros {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $halo), [$core xMax] - $halo)}]
  set y [expr {min(max($y, [$core yMin] + $halo), [$core yMax] - $halo)}]
  return [list $x $y]
}

proc scan_tree_buffer {cell role x y} {
  set name ${::scan_tree_port}_${role}_[incr ::scan_tree_count]
  set master [[ord::get_db] findMaster $cell]
  lassign [scan_tree_clear $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  lappend ::scan_tree_cells $inst
  dict set ::scan_tree_names $name 1
  lappend ::scan_tree_nets $net
  return [list $x $y $inst]
}

# A point is {x y iterm}, in database units.
proc scan_tree_halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end] [expr {$width + $height}]]
}

proc scan_tree_clusters {points} {
  lassign [scan_tree_halves $points] low high span
  if {[llength $points] == 1 || ([llength $points] <= $::scan_tree_leaf_sinks && $span <= $::scan_tree_leaf_span * $::db_units)} {
    return [list $points]
  }
  return [concat [scan_tree_clusters $low] [scan_tree_clusters $high]]
}

proc scan_tree_centre {points} {
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

# Joins a load to a net driven from (x, y), through repeaters spaced evenly
# along the way where the distance is over one segment.
proc scan_tree_connect {net x y load} {
  lassign $load load_x load_y iterm
  set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
  set count [expr {int($length / ($::scan_tree_segment * $::db_units))}]
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    lassign [scan_tree_buffer $::scan_tree_repeater_cell repeater \
      [expr {round($x + ($load_x - $x) * $fraction)}] [expr {round($y + ($load_y - $y) * $fraction)}]] \
      repeater_x repeater_y repeater
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $iterm connect $net
}

# Drives the loads from a net whose driver stands at (x, y): directly when
# there are few, otherwise through a branch buffer for each group of nearby
# loads.
proc scan_tree_drive {net x y loads} {
  if {[llength $loads] <= $::scan_tree_fanout} {
    foreach load $loads {
      scan_tree_connect $net $x $y $load
    }
    return
  }
  set groups [list $loads]
  while {[llength $groups] < $::scan_tree_fanout} {
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    lassign [scan_tree_halves [lindex $groups 0]] low high
    set groups [concat [lrange $groups 1 end] [list $low $high]]
  }
  foreach group $groups {
    lassign [scan_tree_buffer $::scan_tree_branch_cell branch {*}[scan_tree_centre $group]] branch_x branch_y branch
    scan_tree_connect $net $x $y [list $branch_x $branch_y [$branch findITerm A]]
    scan_tree_drive [[$branch findITerm Y] getNet] $branch_x $branch_y $group
  }
}

proc scan_tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [dict exists $::scan_tree_names [$inst getName]]} {
      set depth [expr {max($depth, 1 + [scan_tree_depth [[$inst findITerm Y] getNet]])}]
    }
  }
  return $depth
}

# Loads of a tree net and their worst slew, with the tree's own cells apart.
proc scan_tree_slews {nets} {
  set sinks 0.0
  set cells 0.0
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[dict exists $::scan_tree_names [file dirname [get_full_name $pin]]]} {
        set cells [expr {max($cells, $slew)}]
      } else {
        set sinks [expr {max($sinks, $slew)}]
      }
    }
  }
  return [list $sinks $cells]
}

# TREES
# The tree starts at the port buffer. Every buffer below it, with the repair
# buffers of placement, comes out, and the loads behind them are the sinks.
set scan_trees {}
foreach scan_tree_port $scan_tree_ports {
  set scan_tree_cells {}
  set scan_tree_names {}
  set scan_tree_nets {}
  set scan_tree_count 0
  set bterm [$block findBTerm $scan_tree_port]
  set root [$bterm getNet]
  set loads [$root getITerms]
  set port_buffer ""
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $loads 0] getInst]
    $port_buffer swapMaster [[ord::get_db] findMaster $scan_tree_branch_cell]
    lassign [[$port_buffer findITerm Y] getAvgXY] found root_x root_y
    set root [[$port_buffer findITerm Y] getNet]
    lappend scan_tree_cells $port_buffer
    dict set scan_tree_names [$port_buffer getName] 1
  } else {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend scan_tree_nets $root

  set sinks {}
  set old_buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
        lappend old_buffers $inst
        lappend nets [$output getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
  }
  foreach point $sinks {
    [lindex $point 2] disconnect
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # LEAVES
  set leaves {}
  foreach cluster [scan_tree_clusters $sinks] {
    lassign [scan_tree_buffer $scan_tree_leaf_cell leaf {*}[scan_tree_centre $cluster]] leaf_x leaf_y leaf
    set net [[$leaf findITerm Y] getNet]
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    lappend leaves [list $leaf_x $leaf_y [$leaf findITerm A]]
  }

  # BRANCHES AND TRUNK
  scan_tree_drive $root $root_x $root_y $leaves
  set levels [scan_tree_depth $root]
  if {$port_buffer ne ""} {
    incr levels
  }
  dict set scan_trees $scan_tree_port [list [llength $sinks] [llength $old_buffers] $levels $scan_tree_cells $scan_tree_names $scan_tree_nets]
}

# The supply pins are connected before dont_touch, which global_connect
# respects. Hold repair and the ECO then leave the trees as they are.
global_connect
dict for {port tree} $scan_trees {
  lassign $tree sinks removed levels cells names nets
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
detailed_placement
check_placement

# SLEW CHECK
estimate_parasitics -placement
set scan_tree_failed {}
dict for {port tree} $scan_trees {
  lassign $tree sinks removed levels scan_tree_cells scan_tree_names nets
  lassign [scan_tree_slews $nets] sink_slew cell_slew
  set roles {}
  foreach name [dict keys $scan_tree_names] {
    if {![regexp {_([a-z]+)_[0-9]+$} $name -> role]} {
      set role port
    }
    dict incr roles $role
  }
  puts [format "scan_enable: %s %d sinks, %d buffers (%s), %d levels, worst slew %.1f ps at a sink and %.1f ps in the tree at SS, at most %d" \
    $port $sinks [llength $scan_tree_cells] "[join [lmap {role count} $roles {string cat "$count $role"}] ", "], $removed old removed" \
    $levels $sink_slew $cell_slew $scan_tree_slew_max_ps]
  if {max($sink_slew, $cell_slew) > $scan_tree_slew_max_ps} {
    lappend scan_tree_failed $port
  }
}
if {[llength $scan_tree_failed] > 0} {
  error "scan_enable: slew over $scan_tree_slew_max_ps ps on the tree of $scan_tree_failed"
}
