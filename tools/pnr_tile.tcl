# Router options of the tile stages

# The tile's stage scripts source this file where FLOW_HOOK names it and add
# these options to OpenROAD's commands, which lack them.

# Bound the skew, which the tree builder would otherwise spend on timing
set cts_options [list -max_skew $clock_max_skew]

# Repair the failing paths alone in the ECO, so that a tile that meets timing
# comes out unchanged
set eco_setup_options {-few_cells}
set eco_hold_options {-hold_missed_only}
