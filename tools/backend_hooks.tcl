# estimates foretell extraction
set_extraction_rules_file $::env(RCX_RULES)

# the tree builder spends skew on timing unless bounded
proc cts_options {} {
  list -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)
}

# a level may keep nothing in hand at ends that already meet the hold margin
proc hold_options {} {
  if {[info exists ::env(HOLD_PADDING)] && $::env(HOLD_PADDING) eq "off"} {
    return -hold_missed_only
  }
  return {}
}
