# Mirror on a parity error, at the egress

# Byte 68 sits in group 8 of the egress: staged and output bit 33 is the mirror
# flag and staged bit 34 the parity error flag. The staged registers hold their
# bits on QN, so the new mirror m | e is a NAND of the two QN nets. The byte's
# parity flips where the force sets a clear mirror bit, e & ~m, a NOR of the
# error's QN net and the old mirror net, which an XOR adds to the old parity.
# The NAND takes the cluster between the staged and output columns, the NOR and
# XOR the one beside the output registers.
set staged_mirror {u_egress/g_group\[8\].staged_group\[33\]$_DFF_P_}
set staged_error {u_egress/g_group\[8\].staged_group\[34\]$_DFF_P_}
set out_mirror {u_egress/g_group\[8\].out_group\[33\]$_DFF_P_}
set out_parity {u_egress/g_group\[8\].parity_group\[4\]$_DFF_P_}

set mirror [metal_gate spare_090_nand0 NAND2x1_ASAP7_75t_L \
  [dict create A [metal_net $staged_mirror QN] B [metal_net $staged_error QN]] metal_mirror]
set flip [metal_gate spare_035_nor0 NOR2x1_ASAP7_75t_L \
  [dict create A [metal_net $staged_error QN] B [metal_net $out_mirror D]] metal_parity_flip]
set parity [metal_gate spare_035_xor0 XOR2x2_ASAP7_75t_L \
  [dict create A [metal_net $out_parity D] B $flip] metal_parity]
metal_load $out_mirror D $mirror
metal_load $out_parity D $parity
