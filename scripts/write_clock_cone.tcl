source flow/config.tcl
set_thread_count 4
set corner $::env(CONE_CORNER)
set out $::env(CONE_OUT)

# ONE CORNER
read_db $::env(CONE_DB)
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [concat [kit_libs L $kit_corner] [kit_libs SL $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(CONE_SPEF)
puts "write_clock_cone: parasitic annotation"
report_parasitic_annotation -report_unannotated
puts "write_clock_cone: end of parasitic annotation"

# The port slews are those of the constraints' driving cell. No case analysis is
# set, so that the arcs from test_mode and scan_en are written too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# DELAYS
write_sdf -no_timestamp -digits 4 $out/hle_$corner.sdf
puts "write_clock_cone: $out/hle_$corner.sdf"

# CLOCK CONE
# The cone runs back from the root clock nets to the ports and to the registers
# clocked by eclk, whose outputs the testbench drives through their D pins. A
# register clocked from a source port (the selector's enables and synchronizers)
# is part of the cone with its D input. Every register also brings the path of
# its own clock, so the tree delay to a boundary register comes from the SDF.
set block [ord::get_db_block]
set watched {
  selected_clk u_clocks.selected_clk
  eclk eclk
  clk_issue clk_issue
  clk_compare clk_compare
  clk_lock clk_lock
  clk_insert clk_insert
}
set watched_nets {}
dict for {role name} $watched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "write_clock_cone: no net $name"
  }
  dict set watched_nets $name $role
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# A clock pin belongs to an eclk branch when its fanin, through logic and the
# clock pins of gates, reaches a root net before a port.
proc on_eclk {net} {
  global watched_nets clock_memo
  set name [$net getName]
  if {[dict exists $watched_nets $name]} {
    return 1
  }
  if {[info exists clock_memo($name)]} {
    return $clock_memo($name)
  }
  set clock_memo($name) 0
  foreach driver [drivers $net] {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && (![string match ICG* $master] || [[$iterm getMTerm] getName] eq "CLK")} {
        if {[on_eclk [$iterm getNet]]} {
          set clock_memo($name) 1
        }
      }
    }
  }
  return $clock_memo($name)
}

set queue [dict keys $watched_nets]
array set seen_net {}
array set seen_inst {}
set cells {}
set ports {}
set boundary {}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen_net($name)]} {
    continue
  }
  set seen_net($name) 1
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach driver [drivers $net] {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[info exists seen_inst($inst_name)]} {
      continue
    }
    set seen_inst($inst_name) 1
    lappend cells $inst
    set master [[$inst getMaster] getName]
    set register [is_register $master]
    set traced {}
    if {$register} {
      set clock [[$inst findITerm CLK] getNet]
      lappend traced CLK
      if {[on_eclk $clock]} {
        lappend boundary $inst_name
      } else {
        lappend traced D SE RESETN SETN
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && (!$register || $pin in $traced)} {
        lappend queue [[$iterm getNet] getName]
      }
    }
  }
}

# CONE DESCRIPTION
set file [open $out/cone_$corner.txt w]
dict for {name role} $watched_nets {
  puts $file "watch $role $name"
}
foreach port [lsort -unique $ports] {
  puts $file "port $port"
}
foreach name $boundary {
  puts $file "boundary $name"
}
foreach inst $cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins [list [[$iterm getMTerm] getName] $direction [$net getName]]
  }
  puts $file [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}
close $file
puts "write_clock_cone: [llength $cells] cells, [llength $boundary] boundary registers, ports [lsort -unique $ports]"
