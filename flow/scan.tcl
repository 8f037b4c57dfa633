
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive, which has the same QN output.
# The new instance keeps the name, location and nets of the old one, with SE on
# scan_en. Clock gates from synthesis get SE on scan_en as well, so that shift
# reaches the flops behind them.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $::scan_swap $from]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [ord::get_db_block] [$db findMaster [dict get $::scan_swap $from]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }

  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_gate_* [$inst getName]]} {
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
  }
  remove_unloaded_ties
  puts "scan: $swapped flops swapped to SDFH, $gates clock gates on scan_en"
}

proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}

# CHAIN STITCHING
# The chains shift on tclk alone, but in the functional modes a scan input is
# still timed from the flop before it. So the flops are taken clock by clock in
# the order of scan_domain_order, where each change of clock is a crossing that
# the SDC bounds anyway. Within a clock they follow a serpentine over vertical
# stripes, two stripes a chain, so that a chain runs south and back north to the
# scan ports. The list is then cut into chains of equal length, and no chain
# ends on a synchronizer stage.
proc scan_flop_domains {} {
  set domains {}
  foreach clock $::scan_domain_order {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $domains $inst]} {
        dict set domains $inst $clock
      }
    }
  }
  return $domains
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set stripes [expr {2 * $::scan_chains}]
  set stripe_width [expr {double([$core dx]) / $stripes}]
  set domains [scan_flop_domains]

  set groups {}
  foreach clock $::scan_domain_order {
    dict set groups $clock {}
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $domains $inst]} {
      error "scan: [$inst getName] has no clock of scan_domain_order"
    }
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int(($x - [$core xMin]) / $stripe_width))}]
    set height [expr {$stripe % 2 ? $y : -$y}]
    dict lappend groups [dict get $domains $inst] [list $stripe $height $inst]
    incr count
  }
  if {$count < $::scan_chains} {
    error "scan: $count scan flops for $::scan_chains chains"
  }

  set order {}
  foreach clock $::scan_domain_order {
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $clock]]] {
      lappend order [lindex $flop 2]
    }
  }

  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set flops [lrange $order $first $last]

    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match $::scan_not_last [[lindex $flops $end] getName]]} {
      incr end -1
    }
    set tail [lindex $flops $end]
    set flops [concat [lreplace $flops $end $end] [list $tail]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [output_net $flop QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
  }
  remove_unloaded_ties
  puts "scan: $count flops in $::scan_chains chains of [expr {$count / $::scan_chains}] to [expr {($count + $::scan_chains - 1) / $::scan_chains}]"
}

# CHAIN ORDER BY CLOCK LEAF
# Stitched by location before the tree, a chain passes from one leaf net to
# another every few flops, and on run S5 a scan input behind a flop of an
# earlier leaf needed hold buffers 5,653 times. Once the tree is built, the
# chains are stitched again. Within each clock the flops are taken leaf net by
# leaf net, the leaves in the serpentine order of their centres, so that a
# chain changes leaf only once per leaf. The leaves are then taken in bins of
# about scan_order_bin_flops flops along the serpentine, and within a bin from
# the latest clock arrival to the earliest, so that a scan input's clock comes
# no later than that of the flop before it, except at the first flop of a bin.
# The chains keep their ports, their length and the rule on the last flop.
proc scan_latencies {} {
  set arrival {}
  estimate_parasitics -placement
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set arrival $inst [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  return $arrival
}

# The flop that drives a scan input, through at most four buffers, or "".
proc scan_source {iterm} {
  for {set depth 0} {$depth < 5} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Links whose scan input is clocked later than the flop before it, by more than
# 5 ps and by more than 20 ps, and links that change leaf net.
proc scan_link_report {label arrival} {
  set late 0
  set very_late 0
  set changes 0
  set links 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [scan_source [$inst findITerm SI]]
    if {$source eq "" || ![dict exists $arrival $inst] || ![dict exists $arrival $source]} {
      continue
    }
    incr links
    set step [expr {[dict get $arrival $inst] - [dict get $arrival $source]}]
    if {$step > 5} {
      incr late
    }
    if {$step > 20} {
      incr very_late
    }
    if {[[$inst findITerm CLK] getNet] ne [[$source findITerm CLK] getNet]} {
      incr changes
    }
  }
  puts "scan: $label: $links links, $changes change leaf net, $late reach a later clock by over 5 ps, $very_late by over 20 ps"
}

# The net that a port's buffer drives, or the port's own net.
proc scan_head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The input that feeds a scan output: its port buffer's input, or "" for the
# port itself.
proc scan_tail_input {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc scan_restitch_by_leaf {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set stripes [expr {2 * $::scan_chains}]
  set stripe_width [expr {double([$core dx]) / $stripes}]
  set domains [scan_flop_domains]
  set arrival [scan_latencies]
  scan_link_report "before" $arrival

  # Flops by clock and leaf net.
  set leaves {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $domains $inst]} {
      error "scan: [$inst getName] has no clock of scan_domain_order"
    }
    if {![dict exists $arrival $inst]} {
      error "scan: [$inst getName] has no clock arrival"
    }
    set clock [dict get $domains $inst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves [list $clock $leaf] $inst
    incr count
  }

  set heads {}
  set tails {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend heads [scan_head_net $chain]
    lappend tails [scan_tail_input $chain]
  }

  set order {}
  set bins 0
  foreach clock $::scan_domain_order {
    # Each leaf: its serpentine place, its latest arrival and its flops.
    set entries {}
    dict for {key flops} $leaves {
      if {[lindex $key 0] ne $clock} {
        continue
      }
      set xs 0
      set ys 0
      set latest -1e9
      set points {}
      foreach inst $flops {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
        set latest [expr {max($latest, [dict get $arrival $inst])}]
        lappend points [list [expr {-[dict get $arrival $inst]}] $inst]
      }
      set x [expr {$xs / [llength $flops]}]
      set y [expr {$ys / [llength $flops]}]
      set stripe [expr {min($stripes - 1, int(($x - [$core xMin]) / $stripe_width))}]
      set height [expr {$stripe % 2 ? $y : -$y}]
      set sorted {}
      foreach point [lsort -real -index 0 $points] {
        lappend sorted [lindex $point 1]
      }
      lappend entries [list $stripe $height $latest $sorted]
    }
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    set bin {}
    set size 0
    set left [llength $entries]
    foreach entry $entries {
      lappend bin $entry
      incr size [llength [lindex $entry 3]]
      incr left -1
      if {$size >= $::scan_order_bin_flops || $left == 0} {
        foreach leaf [lsort -real -decreasing -index 2 $bin] {
          lappend order {*}[lindex $leaf 3]
        }
        incr bins
        set bin {}
        set size 0
      }
    }
  }
  if {[llength $order] != $count} {
    error "scan: [llength $order] flops ordered of $count"
  }
  puts "scan: [dict size $leaves] leaf nets"


  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set flops [lrange $order $first $last]
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match $::scan_not_last [[lindex $flops $end] getName]]} {
      incr end -1
    }
    set tail [lindex $flops $end]
    set flops [concat [lreplace $flops $end $end] [list $tail]]

    set previous [lindex $heads $chain]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    set input [lindex $tails $chain]
    if {$input eq ""} {
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      $scan_out disconnect
      $scan_out connect $previous
    } else {
      $input disconnect
      $input connect $previous
    }
  }
  set removed [remove_unloaded_buffers]
  remove_unloaded_ties
  puts "scan: $count flops stitched again by leaf net in $bins bins, $removed unloaded buffers removed"
  scan_link_report "after" [scan_latencies]
}
