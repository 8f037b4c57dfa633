read_db $::env(NETLIST_DB)

# Taps, fill and decap carry no logic. The netlist for timing leaves them out,
# and the physical netlist keeps them with the supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL_OUT)
