# Power grid ECO settings of the top

# Gap between a VSS and a VDD span on one M8 track (the deck asks 0.04 um), the least M7 space
# beside a new strap (the deck asks 0.072 um), and the margin that the new M7 straps keep inside
# the tiles' outlines, in um.
set grid_m8_end_gap 0.16
set grid_m7_gap 0.2
set grid_tile_inset 1.0
