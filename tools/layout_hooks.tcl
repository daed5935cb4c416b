# repairs in every step aim at the layout tool's own model of sign-off, which adds fitted terms to the tables
set_signoff_aim

# sign-off times on tables alone, so a level may leave out what switching neighbours add
if {[info exists ::env(AIM_CROSSTALK)] && $::env(AIM_CROSSTALK) eq "off"} {
  set_signoff_parts -crosstalk_terms 0
}

# and a level may leave out the fitted terms too, so that its repairs read the tables as the stage reports do
if {[info exists ::env(AIM_FITTED)] && $::env(AIM_FITTED) eq "off"} {
  set_signoff_parts -fitted_terms 0
}

# reports time on the tables alone
source tools/timing_reading.tcl
