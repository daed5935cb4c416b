read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# a dense grid hides the cells, so a level may leave its supply wires out of the picture
if {!$::env(IMAGE_SUPPLY_WIRES)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(LAYOUT_IMAGE)
