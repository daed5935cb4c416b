# least time after the tile's reference clock at which the top delivers a broadcast input, in ps
# Flat timing of make-signoff-3 reads the least delivery as 37.6 ps (fast corner, bc_i[22] of tile 9, both modes)
# and 71.2 ps at the slow corner. The budget keeps 12.6 ps of it for the reference register, which sign-off picks
# among registers whose early arrivals differ by up to 3 ps, and for the top's tree once it carries the new tile.
set broadcast_hold 25
