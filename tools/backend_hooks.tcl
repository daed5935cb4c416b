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

# hold repair on the routed layout, routed and extracted again
proc routed_repair {} {
  repair_routed_timing -rounds 2 -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args [hold_options] -skip_layers \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

# the ECO's repair spends area on the few late paths of its new logic, where the default price of area against period
# stopped 0.1 ps short
proc eco_repair_price {} {
  set_opt_config -area_per_period 20
}
