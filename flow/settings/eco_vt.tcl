# SLEW ECO BY THRESHOLD VOLTAGE (flow/eco_vt.tcl, which sources this file after
# the settings of the stages before it)
set eco_vt_slew_limit_ps 320           ;# the kit's max_transition, as sign-off reads it at SS
# Sign-off reads the flow's own extraction to 0.1 ps (run S7: 330.28 ps in the
# flow's final report, 0.3303 ns in sign-off), so the margin covers rounding
# only.
set eco_vt_margin 1                    ;# percent
