# the layout tool's sign-off aim as a timing reading: reports read the tables alone, as the sign-off command does,
# while repairs keep the aim; in another timer these procedures do nothing

proc aim_description {} {
  if {[info commands get_signoff_aim] eq ""} {
    return none
  }
  set aim [get_signoff_aim]
  if {$aim eq ""} {
    return off
  }
  return "$aim, parts [get_signoff_parts]"
}

proc aim_off {} {
  if {[info commands get_signoff_aim] ne "" && [get_signoff_aim] ne ""} {
    set_signoff_aim -off
  }
}

# the aim's fitted and crosstalk terms leave the timing, its layout parts stay
proc tables_begin {} {
  if {[info commands get_signoff_parts] eq "" || [get_signoff_aim] eq ""} {
    return
  }
  set ::tables_saved_parts [get_signoff_parts]
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
}

proc tables_end {} {
  if {![info exists ::tables_saved_parts]} {
    return
  }
  set_signoff_parts -reset
  if {$::tables_saved_parts ne ""} {
    set_signoff_parts {*}$::tables_saved_parts
  }
  unset ::tables_saved_parts
}
