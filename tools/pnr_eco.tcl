# Router options of the functional ECO

# The functional ECO sources this file where ECO_HOOK names it, after the
# tile's own hook.

# Let the repairs spend area on the new cones
# At the router's default weighing of area against slack, setup repair stopped
# 37 ps short with 34% of the tile still free.
set eco_function_opt_config {-area_per_period 20}

# Let setup repair rebuild the new cones, and keep every other cell and the
# clock tree where they stand
set eco_function_setup_options {-remap -skip_cell_moves -skip_last_gasp}
