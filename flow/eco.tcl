set settings_through eco
source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
set mode $::env(MODE)
read_db $build_dir/$::env(ECO_FROM).odb
untie_gate_enables
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set clock_tree_built 1
set hle_flow_scan_free 1
read_sdc flow/sdc/hle_$mode.sdc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

# PARASITICS
# The extraction runs in a session of its own: extract_parasitics here left
# the router 13,302 nets whose existing wires it no longer saw reach their pins.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)/hle_$corner.spef
}

# Violations in a detailed route's report. A missing report is a failure.
proc route_violations {report} {
  if {![file exists $report]} {
    error "eco: no route report $report"
  }
  set fh [open $report]
  set count [regexp -all -line {^violation type:} [read $fh]]
  close $fh
  return $count
}

# VIOLATIONS
proc violations {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [violations] setup_slack hold_slack slews capacitances
puts [format "eco: %s before, setup_wns_ps %.1f hold_wns_ps %.1f slew %d capacitance %d" \
  $mode [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $slews $capacitances]

# REPAIR
# Only a layout with a violation is changed. The repair works on the routed
# database: fill comes out, the changed nets are routed again from their old
# guides, and the fill goes back. Only new and resized cells may move in
# legalization, and only the nets whose pins changed or moved lose their
# wires. With every cell free, legalization moved routed cells and the router
# then crashed on 13,102 nets whose pins it could no longer reach.
proc layout_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_insts {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  return $changed
}

if {$setup_slack < 0 || $hold_slack < 0 || $slews > 0 || $capacitances > 0} {
  remove_fillers
  set snapshot [layout_snapshot]
  set pins_before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  # The setup repair can stop with RSZ-0074 when the resizer cannot follow a
  # net's global route to every pin. In F8's second round it stopped so on
  # three nets in turn, with and without the buffer move, after a fresh
  # global route and with each net held from the repair. A round whose setup
  # slack was already non-negative keeps the moves made up to the stop and
  # goes on, since its setup repair only adds margin for the reroute.
  if {[catch {repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "unbuffer,vt_swap,sizeup,swap,buffer"} message]} {
    if {![string match *RSZ-0074* $message] || $setup_slack < 0} {
      error $message
    }
    puts "eco: $mode setup repair stopped (RSZ-0074) with setup met before the round, the round goes on"
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps

  # LEGALIZATION OF THE CHANGES
  set changed [changed_insts $snapshot]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # WIRES OF CHANGED NETS
  set pins_after [net_pins]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set moved 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed $inst_name] || [lindex [dict get $snapshot $inst_name] 1] ne [[$iterm getInst] getLocation]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }

  # NEIGHBOURS
  # The cells that abut a changed or moved cell lose their wires too, since
  # their pins' access can change with the new neighbour.
  set block [ord::get_db_block]
  set reach [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && (![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 1] eq [$inst getLocation])} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
          incr neighbours
        }
      }
    }
  }
  puts "eco: $mode changed [dict size $changed] cells, [llength $held] held in place, $rerouted nets to route again ($neighbours of them beside a changed cell)"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect

  # ROUTE
  # The incremental route can stop with DRT-1231 on a pin beside a new cell,
  # whose access points it does not compute again. A route run again in the
  # same session after such a stop kept the violations of the stopped one
  # (7,837 on F8, 199 on F7), which no iteration reduced. A round that stops
  # so, or ends with a violation, is written without any signal or clock
  # wire, and flow/eco_route.tcl routes it whole from its guides in a new
  # session.
  set drc_report $build_dir/reports/$::env(ECO_TO)_drc.rpt
  set whole_marker $build_dir/$::env(ECO_TO).whole
  file delete $drc_report $whole_marker
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]} {
    flush stdout
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set reason "a stop ($message)"
  } else {
    set violations [route_violations $drc_report]
    set reason "$violations violations"
  }
  if {[info exists violations] && $violations == 0} {
    puts "eco: $mode route clean"
  } else {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: $mode incremental route left $reason, $destroyed nets to be routed again whole"
    set fh [open $whole_marker w]
    puts $fh $reason
    close $fh
  }
} else {
  puts "eco: $mode has nothing to repair, the database is unchanged"
}

retie_gate_enables
write_db $build_dir/$::env(ECO_TO).odb
