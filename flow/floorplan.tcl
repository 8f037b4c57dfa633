set settings_through floorplan
source flow/config.tcl
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, %.1f%% (%.1f%% at RTL freeze)" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}] \
  [expr {100 * $frozen_cell_area / ($core_width * $core_height)}]]
file mkdir $build_dir/reports
set fh [open $build_dir/reports/floorplan_area.txt w]
puts $fh [format "synthesized_area_um2 %.3f" $cell_area]
puts $fh [format "frozen_area_um2 %.3f" $frozen_cell_area]
close $fh

set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS AND PINS
source flow/macros.tcl
source flow/pins.tcl

# ROWS BESIDE MACROS
# The halo of tapcell below left some full-width rows running past the stash
# at the core's north edge, and repair buffers landed next to the macros
# there. Every row is cut here first, by the same halo, around each macro.
set halo [ord::microns_to_dbu $row_halo]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$x0 > $a} {
        lappend kept [list $a [expr {min($b, $x0)}]]
      }
      if {$x1 < $b} {
        lappend kept [list [expr {max($a, $x1)}] $b]
      }
    }
    set spans $kept
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set origin [$box xMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span a b
    set first [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
    set count [expr {($b - $first) / $site_width}]
    if {$count >= 10} {
      odb::dbRow_create [ord::get_db_block] ${name}_cut$part $site $first $y $orient HORIZONTAL $count $site_width
      incr part
    }
  }
}

# WELL TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# SCAN FLOPS
source flow/scan.tcl
scan_swap_flops

write_db $build_dir/floorplan.odb
