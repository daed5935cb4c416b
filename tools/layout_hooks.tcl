# timing in every step aims at what sign-off will read
set_signoff_aim

# sign-off times on tables alone, so a level may leave out what switching neighbours add
if {[info exists ::env(AIM_CROSSTALK)] && $::env(AIM_CROSSTALK) eq "off"} {
  set_signoff_parts -crosstalk_terms 0
}
