# hvx_tile functional ECO settings

# Patch
# Each new cell starts at the mean place of its neighbours, in this many rounds,
# so that cells of a cone that only reach each other follow its edges.
set eco_seed_rounds 8

# Repair on placement estimates
# The routes of the first trial added about 70 ps to the worst new path over
# its placement estimate, so the first repair aims that much above zero.
set eco_place_setup_margin 70

# Repair on the routes, in rounds as the tile's timing ECO does
# Sign-off's timing of the signed-off tile read its worst setup 2.5 ps below
# the flow's own extraction, so the rounds aim 5 ps above zero.
set eco_route_rounds 3
set eco_route_setup_margin 5
