# DETAILED ROUTE AND FILL
set route_end_iteration 64
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells {TAPCELL* DECAP* FILLER*}

