set settings_through cts
source flow/config.tcl
source flow/timing.tcl
source flow/scan.tcl
set_thread_count $threads
read_db $build_dir/place.odb
untie_gate_enables
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# Trunks (every clock net above the last buffer) go on M5 to M7. The global
# router takes leaf nets as signals, on the signal layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set hle_flow_scan_free 1
read_sdc flow/sdc/hle_full.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# HEAD IN SLVT
# The selector gates, their merge (NOR3 and inverter) and the root gates take
# SLVT cells. The merge's inverter drives five root gates, and each root gate
# drives its trunk from the north edge, so both are sized up to keep the
# trunk's input slew short.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $clock_root_pattern [$inst getName]] && [regexp $clock_root_cells $master]} {
    regsub {_L$} $master _SL fast_master
    if {[dict exists $clock_head_sizes [$inst getName]]} {
      set fast_master [dict get $clock_head_sizes [$inst getName]]
    }
    $inst swapMaster [[ord::get_db] findMaster $fast_master]
  }
}

# LEAF GATES
# Every clock gate of synthesis becomes an SLVT gate that drives its registers
# directly, without a tree of its own, so that it adds about one buffer level
# to its branch and not three. A gate with more registers than one gate drives
# or with registers spread wider than a leaf cluster is split into copies on
# the same enable, each over a group of nearby registers.
proc split_by_location {iterms size span} {
  set xs {}
  set ys {}
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $size && $width + $height <= $span * 1000)} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

set leaf_master [[ord::get_db] findMaster $leaf_gate_cell]
set leaf_gates {}
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  $inst swapMaster $leaf_master
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks $leaf_gate_max_sinks $leaf_gate_max_span]
  lappend leaf_gates [$gated getName]
  set gate $inst
  set net $gated
  foreach group $groups {
    if {$gate eq ""} {
      incr copies
      set gate [odb::dbInst_create $block $leaf_master [$inst getName]_copy$copies]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$copies]
      [$gate findITerm GCLK] connect $net
      lappend leaf_gates [$net getName]
    }
    set xs 0
    set ys 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
    }
    $gate setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $gate setPlacementStatus PLACED
    set gate ""
  }
}
puts "cts: [llength $leaf_gates] leaf gates drive their registers directly, $copies of them copies"

# TREE ROOTS
# One tree below each root gate and below the control test mux. Nothing above
# the root gates is buffered, so no balancing delay goes ahead of the selector.
set root_nets {}
foreach pattern {u_clocks.u_free_* u_clocks.u_*_gate.u_gate} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend root_nets [[$iterm getNet] getName]
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    error "cts: no clock root matches $pattern"
  }
}
set eclk_roots $root_nets
lappend root_nets [[[[$block findInst u_clocks.u_control_mux.u_mux] findITerm Y] getNet] getName]

# LINK MUX COPY
# The link registers lie at the south edge, far from the link test mux. The
# tree builder would clone the mux next to them and then build no tree on the
# clone's net, so the flow places its own copy there, on the same inputs, and
# builds the trees of both muxes and of the lclk port net between them.
set link_mux [$block findInst u_clocks.u_link_mux.u_mux]
set mux_net [[$link_mux findITerm Y] getNet]
lassign [$link_mux getLocation] mux_x mux_y
set far {}
foreach iterm [$mux_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {![$iterm isOutputSignal] && abs($x - $mux_x) + abs($y - $mux_y) > $link_copy_distance * 1000} {
    lappend far $iterm
  }
}
set link_copy [odb::dbInst_create $block [$link_mux getMaster] u_clocks.u_link_mux.u_copy]
foreach pin {A1 A2 B1 B2} {
  [$link_copy findITerm $pin] connect [[$link_mux findITerm $pin] getNet]
}
set link_net [odb::dbNet_create $block link_clk_copy]
[$link_copy findITerm Y] connect $link_net
set xs 0
set ys 0
foreach iterm $far {
  $iterm disconnect
  $iterm connect $link_net
  lassign [$iterm getAvgXY] found x y
  incr xs $x
  incr ys $y
}
$link_copy setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
$link_copy setPlacementStatus PLACED
puts "cts: link mux copy drives [llength $far] of the link clock loads"
lappend root_nets [$mux_net getName] [$link_net getName] [[[$block findBTerm lclk] getNet] getName]
puts "cts: tree roots $root_nets"

# Every clock net of a tree, from its root down through buffers, test muxes and
# the clock gates of synthesis.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|AO22)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree and
# joined to the nearest leaf of their own branch after it.
set macro_clocks {}
foreach root $root_nets {
  foreach net [tree_nets [$block findNet $root]] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks [list $iterm [list $net]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# LINK CLOCK GATES
# The link gates are taken off too and hung one level above the leaves after
# the tree, where their own delay matches that level.
set link_gates {}
foreach iterm [$link_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend link_gates [list $iterm [list $link_net]]
    $iterm disconnect
  }
}
puts "cts: [llength $link_gates] link clock gates taken off the tree"

# TREE
# The platform's clock wire estimate is the mean of all layers. The trunks are
# routed on M5 and above, so the tree is built and timed with M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $root_nets -apply_ndr none \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

# The builder skips a root net whose driver is a buffer (CTS-0105) and leaves it
# unbuffered, which only shows later as skew: stop here instead.
foreach root $root_nets {
  set loads [expr {[llength [[$block findNet $root] getITerms]] - 1}]
  if {$loads > $cts_cluster_size} {
    error "cts: no tree below $root, which still drives $loads pins"
  }
}

# Every net of a branch, from a root gate or clock gate down through the tree's
# buffers, and whether it is a leaf (drives a register clock pin).
proc branch_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[branch_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc is_leaf_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

# Joins each pin to the nearest net of its own branch, either a leaf net or a
# net one level above the leaves.
proc hang_on_tree {entries level} {
  foreach entry $entries {
    lassign $entry iterm roots
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    set candidates {}
    foreach root $roots {
      lappend candidates {*}[branch_nets $root]
    }
    foreach net $candidates {
      if {$level eq "leaf" && (![is_leaf_net $net] || [drives_buffer $net])} {
        continue
      }
      if {$level eq "above" && ![drives_leaf_buffer $net]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      set best [lindex $roots 0]
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_leaf_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [is_leaf_net $output]} {
        return 1
      }
    }
  }
  return 0
}

# Gives each pin a buffer of its own beside it, driven from the nearest net one
# level above the leaves of its branch. A new cell and its net never share a
# name, since a Verilog module cannot hold both and Yosys then stops reading
# the final netlist.
proc hang_with_buffer {entries} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set count 0
  foreach entry $entries {
    lassign $entry iterm roots
    incr count
    set buffer [odb::dbInst_create $block $master clkmacro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    hang_on_tree [list [list [$buffer findITerm A] $roots]] above
  }
}

# MACRO PINS AND LINK GATES BACK
# A macro clock pin is 25 fF, as much as 40 register clock pins. Hung on a leaf
# net, four of them made that leaf the latest of eclk by 13 ps, with 121 ps of
# slew at its registers, so each macro pin gets a buffer of its own instead.
hang_with_buffer $macro_clocks
hang_on_tree $link_gates above

# STRAY REGISTERS
# The tree builder leaves a few registers on trunk nets beside the buffers that
# those nets drive. One such register had 95 ps of clock slew at TT on a trunk
# net 77 um wide, so each goes to the nearest leaf net of its branch.
set strays {}
foreach root $root_nets {
  foreach net [branch_nets [$block findNet $root]] {
    if {![drives_buffer $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|ICG|AO22)} [$master getName]] && ![$master isBlock]} {
        lappend strays [list $iterm [list [$block findNet $root]]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $strays] registers moved from trunk nets to leaf nets"
hang_on_tree $strays leaf

# CROWDED LEAVES
# The tree builder left all 92 cclk registers on one leaf buffer (54 ps of
# clock slew at TT before routing, against 60). A leaf net with more sinks than
# a cluster holds gets a level of leaf buffers, one for each group of nearby
# registers, so that every register of the net stays on the same level.
set split_master [[ord::get_db] findMaster $cts_root_buffer]
set split_leaves 0
foreach root $root_nets {
  foreach net [branch_nets [$block findNet $root]] {
    if {![is_leaf_net $net] || [drives_buffer $net]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $leaf_max_sinks} {
      continue
    }
    incr split_leaves
    set group_count 0
    foreach group [split_by_location $sinks $cts_cluster_size $leaf_gate_max_span] {
      set name [$net getName]_split[incr group_count]
      set buffer [odb::dbInst_create $block $split_master clkbuf_$name]
      set group_net [odb::dbNet_create $block $name]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      set xs 0
      set ys 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
        lassign [$iterm getAvgXY] found x y
        incr xs $x
        incr ys $y
      }
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    puts "cts: [$net getName] with [llength $sinks] sinks split into $group_count leaf nets"
  }
}
puts "cts: $split_leaves crowded leaf nets split"

# BRANCH BALANCE
# The trees of the eclk branches are built apart and differ in depth, and where
# a root gate also drives clock gates, the tree builder gives its registers a
# subtree of their own (NET_regs) that ends a level or two ahead of the gated
# registers. Each such point whose earliest register is well ahead of the
# latest register of the clock gets buffers right below it, as many as bring
# its registers into the skew window without passing that latest register.
# The subtrees are balanced first, then the branches, then the leaf gates.
# The buffers go ahead of the point's driver, where each drives one pin and
# adds a known delay. Placed after the driver, a buffer drove all of its loads
# (42 fF on one trunk net) and added 66 ps where 22 were wanted.
proc balance_points {points {target 0}} {
  if {$target == 0} {
    set target $::eclk_skew_target_ps
  }
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set branch_of {}
  foreach point $points {
    foreach net [tree_nets [$block findNet $point]] {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          dict set branch_of [[$iterm getInst] getName] $point
        }
      }
    }
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] eclk]
  set branches {}
  set latest 0
  dict for {pin corners} $latencies {
    set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set latest [expr {max($latest, $latency)}]
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $branch_of $name]} {
      dict lappend branches [dict get $branch_of $name] $latency
    }
  }
  dict for {point values} $branches {
    set earliest [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set wanted [expr {min($latest - $last, $latest - $target - $earliest)}]
    set count [expr {max(0, int(round($wanted / $::balance_buffer_ps)))}]
    if {$count > 0 || [llength $points] < 20} {
      puts [format "cts: %s latency %.1f to %.1f ps, latest of eclk %.1f ps, %d balance buffers" \
        $point $earliest $last $latest $count]
    }
    set driver [[[$block findNet $point] getFirstOutput] getInst]
    set clock_input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$clock_input eq "NULL"} {
      error "cts: no clock input on [$driver getName], the driver of $point"
    }
    set input_pin [$driver getName]/[[$clock_input getMTerm] getName]
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects [get_pins $input_pin]] \
        -load_pins [get_pins $input_pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbal_${i}_$point -net_name clkbal_${i}_$point
    }
  }
}

set clock_tree_built 1
read_sdc flow/sdc/hle_full.sdc

# SLOW TRUNK NETS
# The macro buffers hung above the leaves can crowd one trunk net: seven of
# them with eight leaf buffers on one BUFx8 over 85 x 46 um read 156 ps of slew
# at SS. A tree net with more slew than the limit at any load gets a level of
# buffers, one for each group of nearby loads, ahead of the balance steps. A
# net of a few loads is left, since its slew is in the wire to them. The
# new cells are legalized first, since a macro buffer placed at its pin moves
# off the macro.
detailed_placement
estimate_parasitics -placement
set slow_nets 0
foreach root $root_nets {
  foreach net [tree_nets [$block findNet $root]] {
    set name [$net getName]
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $tree_slew_max_ps} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    set groups [split_by_location $sinks $tree_split_loads $leaf_gate_max_span]
    if {[llength $sinks] < 4} {
      continue
    }
    incr slow_nets
    puts [format "cts: %s %.1f ps at SS, %d loads split into %d groups" $name $worst [llength $sinks] [llength $groups]]
    set group_count 0
    foreach group $groups {
      set group_name ${name}_split[incr group_count]
      set buffer [odb::dbInst_create $block $split_master clkbuf_$group_name]
      set group_net [odb::dbNet_create $block $group_name]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      set xs 0
      set ys 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
        lassign [$iterm getAvgXY] found x y
        incr xs $x
        incr ys $y
      }
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
}
puts "cts: $slow_nets slow tree nets split"

set subtrees {}
foreach root $eclk_roots {
  if {[$block findNet ${root}_regs] ne "NULL"} {
    lappend subtrees ${root}_regs
  }
}
balance_points $subtrees
balance_points $eclk_roots
balance_points $leaf_gates

# A few leaf nets of the tree builder still end well ahead of the rest (one
# register 20 ps ahead of all others in the first run), so the leaf nets that
# are early by more than a wider window get a buffer too.
set leaf_nets {}
foreach root $eclk_roots {
  foreach net [branch_nets [$block findNet $root]] {
    if {[is_leaf_net $net] && [lsearch -exact $leaf_gates [$net getName]] < 0} {
      lappend leaf_nets [$net getName]
    }
  }
}
set leaf_skew_target_ps 50
balance_points $leaf_nets $leaf_skew_target_ps

# EARLY REGISTERS
# Registers that share a net with clock gates or balance buffers come one
# gate ahead of their neighbours, and a net's balance buffers cannot move them
# without passing the neighbours (moved[112] on F4's first tree, 17 ps ahead of
# every other register of eclk). Such registers alone get buffers of their own,
# one chain for each group of nearby registers. One buffer at the centre of two
# groups 30 um apart gave nine registers 117.7 ps of clock slew at TT on F7.
proc delay_early_registers {target} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] eclk]
  set arrival {}
  set latest 0
  dict for {pin corners} $latencies {
    set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
    dict set arrival [get_full_name $pin] $latency
    set latest [expr {max($latest, $latency)}]
  }
  set delayed 0
  foreach root $::eclk_roots {
    foreach net [tree_nets [$block findNet $root]] {
      set name [$net getName]
      set pins {}
      set values {}
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {[dict exists $arrival [get_full_name $pin]]} {
          lappend pins $pin
          lappend values [dict get $arrival [get_full_name $pin]]
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set wanted [expr {min($latest - $last, $latest - $target - $earliest)}]
      set count [expr {max(0, int(round($wanted / $::balance_buffer_ps)))}]
      if {$count == 0} {
        continue
      }
      incr delayed [llength $pins]
      set iterms {}
      set sta_pin {}
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lappend iterms $iterm
        dict set sta_pin $iterm $pin
      }
      set groups [split_by_location $iterms $::cts_cluster_size $::leaf_gate_max_span]
      puts [format "cts: %d registers on %s at %.1f to %.1f ps, latest of eclk %.1f ps, %d buffers for each of %d groups" \
        [llength $pins] $name $earliest $last $latest $count [llength $groups]]
      set group_count 0
      foreach group $groups {
        incr group_count
        set group_pins [lmap iterm $group {dict get $sta_pin $iterm}]
        set xs 0
        set ys 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          incr xs $x
          incr ys $y
        }
        set location [list [expr {$xs / [llength $group] / 1000.0}] [expr {$ys / [llength $group] / 1000.0}]]
        for {set i 0} {$i < $count} {incr i} {
          set buffer_name clkbal_early_${i}_${group_count}_$name
          insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects [lindex $group_pins 0]] \
            -load_pins $group_pins -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
        }
      }
    }
  }
  puts "cts: $delayed early registers delayed"
}
delay_early_registers $eclk_skew_target_ps

# LEAF SPANS
set spans {}
foreach root $root_nets {
  foreach net [branch_nets [$block findNet $root]] {
    if {![is_leaf_net $net]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    lappend spans [list [$net getName] $span [llength [$net getITerms]]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $spans] 0 4] {
  puts [format "cts: leaf net %s spans %.1f um with %d pins" {*}$entry]
}

# TRUNK RULE
# Trunk nets take twice the spacing on M4 to M7, against coupling. Their width
# stays the layer's own: double-width clock wires on M4 and M5 broke the kit's
# rectangle-only rule about 7,300 times at detailed route. Leaf nets keep the
# default rule.
create_ndr -name clock_trunk -spacing [list M4:M7 *2]
set trunk_nets 0
foreach root $root_nets {
  foreach net [tree_nets [$block findNet $root]] {
    if {![is_leaf_net $net]} {
      $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
      incr trunk_nets
    }
  }
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# The head cells grew, so they are legalized again and then fixed.
set head_cells {}
foreach inst [$block getInsts] {
  if {[string match $clock_root_pattern [$inst getName]] && [regexp $clock_root_cells [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    lappend head_cells $inst
  }
}
detailed_placement
foreach inst $head_cells {
  $inst setPlacementStatus FIRM
}
check_placement

# SCAN CHAINS BY LEAF
# The chains are stitched again now that each flop's leaf net and clock arrival
# are known (flow/scan.tcl).
scan_restitch_by_leaf

# SCAN ENABLE AND TEST MODE
# repair_design leaves nets that end on clock-gate pins alone, so the scan
# enable reached the gates' SE pins at up to 403 ps against 320. Both test
# controls get a buffer tree of their own here, kept through repair and ECO.
source flow/scan_enable.tcl

retie_gate_enables
write_db $build_dir/cts.odb
