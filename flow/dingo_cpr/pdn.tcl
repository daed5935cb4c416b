set_voltage_domain -power VDD -ground VSS

# the kit gives M8 and M9 no resistance, which stops any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# spine: rails and straps as in the tile, then the mesh, which M9 carries over the whole die
define_pdn_grid -name spine -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 4.0
# at a 5.4 pitch the top M8 stripe lengthens the spine's M7 straps into signal tracks, so the spine keeps 10.8
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width 3.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# the deck's via spacing above M6 needs wider cut pitches than the defaults
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 and M8 over each, down to its M6 pins
# the top routes on M7 over the tiles (their LEF leaves it open), so only M8 is denser there
define_pdn_grid -macro -name tiles -cells $::env(TILE_MASTER)
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 across their M4 pins, up to the spine's M6
define_pdn_grid -macro -name srams -cells $::env(SRAM_MASTER) -halo 2.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
