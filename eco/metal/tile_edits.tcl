# Predicate select "never" on the spare tile

# Each slot's R1 predicate register takes old & ~(psel[5] & psel[4]). The action
# word registers hold their bits on QN, so a NOR of the two QN nets gives
# psel[5] & psel[4]. Each slot uses three gates of the cluster nearest its
# predicate register and action word register.
foreach {slot cluster} {0 spare_043 1 spare_044 2 spare_045 3 spare_046} {
  set base [expr {$slot * 79}]
  set bit5 [format {u_in/act_r0\[%d\]$_DFF_P_} [expr {$base + 78}]]
  set bit4 [format {u_in/act_r0\[%d\]$_DFF_P_} [expr {$base + 77}]]
  set pred [format {g_slot\[%d\].u_dec/pred$_DFF_P_} $slot]

  set never [metal_gate ${cluster}_nor0 NOR2x1_ASAP7_75t_L \
    [dict create A [metal_net $bit5 QN] B [metal_net $bit4 QN]] metal_never_$slot]
  set old_n [metal_gate ${cluster}_inv0 INVx2_ASAP7_75t_L \
    [dict create A [metal_net $pred D]] metal_pred_old_n_$slot]
  set pred_d [metal_gate ${cluster}_nor1 NOR2x1_ASAP7_75t_L \
    [dict create A $old_n B $never] metal_pred_$slot]
  metal_load $pred D $pred_d
}
