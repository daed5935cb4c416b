# estimates foretell extraction
set_extraction_rules_file $::env(RCX_RULES)

# the tree builder spends skew on timing unless bounded
proc cts_options {} {
  list -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)
}
