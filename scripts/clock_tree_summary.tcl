# Leaf nets, levels and cell sizes of the clock trees in a database
read_db $::env(TREE_DB)
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match clkbuf* [$inst getName]] || [string match clkbal* [$inst getName]] || [string match ICG* $master]}
}

# LEAF NETS
# A leaf net is driven by a tree buffer or a clock gate and drives register clock pins.
set leaves {}
set sizes {}
foreach inst [$block getInsts] {
  if {![is_tree_cell $inst]} {
    continue
  }
  dict incr sizes [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set sinks 0
  lassign [$inst getLocation] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [is_tree_cell [$iterm getInst]]} {
      continue
    }
    incr sinks
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$sinks == 0} {
    continue
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  lappend leaves [list [$output getName] $sinks $width $height [[$inst getMaster] getName]]
}

# SUMMARY
set spans [lsort -real -decreasing -index 0 [lmap leaf $leaves {list [expr {[lindex $leaf 2] + [lindex $leaf 3]}] {*}$leaf}]]
set wide 0
foreach leaf $spans {
  if {[lindex $leaf 0] > 40.0} {
    incr wide
  }
}
puts [format "tree: %d leaf nets, %d with width plus height over 40 um" [llength $leaves] $wide]
foreach leaf [lrange $spans 0 4] {
  lassign $leaf span net sinks width height master
  puts [format "tree: leaf %s %d sinks over %.1f x %.1f um, driven by %s" $net $sinks $width $height $master]
}
set most [lindex [lsort -integer -decreasing -index 1 $leaves] 0]
puts [format "tree: most sinks %s %d" [lindex $most 0] [lindex $most 1]]
foreach {master count} [lsort -stride 2 -index 0 $sizes] {
  puts "tree: cell $master $count"
}
