set settings_through eco
source flow/config.tcl
source flow/settings/eco_vt.tcl
source flow/timing.tcl
set_thread_count $threads

# SLEW ECO BY THRESHOLD VOLTAGE
# The ECO rounds repair slew on the extraction of the database before them and
# then route again, and nothing judges the routed result. On run S7 the shift
# round's routing left two pins of one net at 330 ps at SS against 320, an
# INVx2 driving 57 um north, which sign-off's electrical group failed. This
# stage reads the extraction of the shift round's database at the slow corner,
# where the slew limits bind, and gives the driver of each net over the limit
# less a margin the SLVT cell of the same size. The cells share their
# footprint and pins, so no cell moves and no wire changes. A driver without
# an SLVT twin stops the stage.
read_db $build_dir/eco.odb
untie_gate_enables
foreach lib [concat [corner_libs slow] [corner_macro_libs slow]] {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc flow/sdc/hle_full.sdc
read_spef $build_dir/spef_eco/hle_slow.spef

set limit_ps [expr {$eco_vt_slew_limit_ps * (1.0 - $eco_vt_margin / 100.0)}]
set_max_transition $limit_ps [current_design]

# Pins over the limit, from the checker's own report.
proc slew_violators {} {
  set file $::build_dir/reports/eco_vt_slew.txt
  report_check_types -max_slew -violators > $file
  set pins {}
  set fh [open $file]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    }
  }
  close $fh
  return $pins
}

# Macro inputs keep the limit of their own Liberty view, which is how sign-off
# judges them, so the stage lists them and leaves them out.
proc on_macro {pin} {
  return [expr {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $::macro_cells}]
}

set violators [slew_violators]
puts "eco_vt: [llength $violators] pins over [format %.1f $limit_ps] ps at SS"
set swapped {}
foreach entry $violators {
  lassign $entry pin slew
  if {[on_macro $pin]} {
    puts [format "eco_vt: %s %.1f ps is a macro input, left to its own limit" $pin $slew]
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set driver ""
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $candidate]
  }
  if {$driver eq ""} {
    error "eco_vt: $pin ([format %.1f $slew] ps) has no cell driver"
  }
  set name [get_full_name $driver]
  if {[dict exists $swapped $name]} {
    continue
  }
  set master [get_property $driver ref_name]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL fast_master]} {
    error "eco_vt: $pin ([format %.1f $slew] ps), driver $name is $master, which has no SLVT twin"
  }
  replace_cell $driver [lindex [get_lib_cells */$fast_master] 0]
  dict set swapped $name [list $master $fast_master $pin $slew]
  puts [format "eco_vt: %s %.1f ps, driver %s %s to %s" $pin $slew $name $master $fast_master]
}

# The margin chooses the drivers to swap. A pin still within the margin
# after the swap stays in the log, and only a pin still over the limit itself
# stops the stage, since sign-off reads this extraction to 0.1 ps.
set left {}
foreach entry [slew_violators] {
  lassign $entry pin slew
  if {[on_macro $pin]} {
    continue
  }
  if {$slew > $eco_vt_slew_limit_ps} {
    lappend left $entry
    puts [format "eco_vt: still over the limit: %s %.1f ps" $pin $slew]
  } else {
    puts [format "eco_vt: within the margin, under the limit: %s %.1f ps" $pin $slew]
  }
}
if {[llength $left] > 0} {
  error "eco_vt: [llength $left] pins still over $eco_vt_slew_limit_ps ps at SS"
}
puts "eco_vt: [dict size $swapped] drivers to SLVT, no pin over $eco_vt_slew_limit_ps ps at SS"

retie_gate_enables
write_db $build_dir/eco_vt.odb
