# Bolson-HVX port drivers

# Drive the clocks from the strongest buffer a port may have
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]

# Drive the other inputs from a port buffer of the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
