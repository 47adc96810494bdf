# Spare cell settings of both levels

# Cluster
# Each cluster holds ten gates on one tie cell, and every other cluster of the
# base grid a scan flop too. The gates take the smallest sizes that repair may
# use, all LVT, as the flops must be.
set spare_gates {
  inv  INVx2_ASAP7_75t_L   2
  buf  BUFx2_ASAP7_75t_L   1
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  aoi  AOI21x1_ASAP7_75t_L 1
  xor  XOR2x2_ASAP7_75t_L  1
  xnor XNOR2x2_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# Reach
# Every register must have a cluster within this distance, in um of x plus y.
# A grid leaves up to half its pitch in x and in y to the nearest site, and
# legalization shifts a cluster's mean place by up to about 3 um more.
set spare_reach_limit 18.0
