# least time after the tile's reference clock at which the top delivers a broadcast input, in ps
set broadcast_hold 0
