# the sign-off command's inputs as its power script reads them; a script names the settings that it needs beyond
# the Liberty files, database and extraction (POWER_SDC and POWER_ACTIVITY for the workload)
proc power_settings {names} {
  foreach name [concat {POWER_LIBERTY POWER_DB POWER_SPEF POWER_TABLE} $names] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [list {*}$::env(POWER_LIBERTY) $::env(POWER_DB) $::env(POWER_SPEF)] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
}

proc power_load {} {
  foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
  }
  read_db $::env(POWER_DB)

  # the extraction names its divider, which the reader must take for the file and give back after
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
}

# port loads and drivers, then every pin's activity; the command's activity file fills an array in its own namespace
proc power_workload {} {
  foreach file [list $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  uplevel #0 [list source $::env(POWER_SDC)]
  namespace eval ::so {}
  uplevel #0 [list source $::env(POWER_ACTIVITY)]
}
