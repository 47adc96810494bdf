# hvx_tile power grid

source flow/common/setup.tcl
read_libraries SS
read_db $stage_in

# Connect the cells' supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes for the virus
# At 6 W/mm2 and 0.70 V the cells draw 8.6 uA/um2, some 85 mA over the tile,
# and each net may drop 0.6% (4.2 mV at TT, 3.8 mV even at SS). The top holds
# the M6 pins, so the drop builds up in the rails, the M2 to M5 via stacks,
# M5 and the M5 to M6 vias. The rails (M1 and M2 together 28 ohm/um) and the
# stacks (about 23 ohm each) carry the most, and both shrink with the pitch
# of M5: at 2.16 um between straps of one net a rail drops 0.1 mV and a
# stack 0.2 mV. M5 at 0.12 um then drops under 0.1 mV between M6 straps of
# one net 2.7 um apart.
# With every flop toggling, the placed tile draws about 12 W/mm2, twice the
# plan. On two placements analyze_power_grid gave worst drops of 3.7 to
# 4.6 mV at M5 and M6 pitches of 2.16 and 5.4 um, 3.0 to 3.5 mV at 1.62 and
# 5.4, and 3.4 to 3.7 mV at 2.16 and 2.7. The closer M6 straps cost the
# router nothing, while M5 at 1.62 um raised the global route's overflow from
# about 50 tracks to 1,100, so M6 was taken. The straps take about a sixth
# of M5's tracks and a quarter of M6's. Widths are the platform's, so each
# V5 is one bar as long as M6 is wide, as the deck wants. The top's V6 onto
# these pins needs a cut pitch over the LEF's.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6, none on M3 and M4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_out/$net.grid_errors.rpt
}

save_stage
