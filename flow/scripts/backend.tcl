set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the platform estimates clock wires at about 51 ohm/um, where the layer they are meant for has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc run_hook {name args} {
  if {[info procs $name] eq ""} {
    return {}
  }
  return [$name {*}$args]
}

# port delays count from the registers' mean clock arrival once the tree stands, so the constraints are read again
proc time_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

if {[info exists ::env(BACKEND_HOOK)] && $::env(BACKEND_HOOK) ne ""} {
  source $::env(BACKEND_HOOK)
}
