# Registers whose next state the ECO changes
# Each slot's R3 result Y, its two carry selects and its write flag.
count 140
g_slot*.u_alu/y_q*
g_slot*.u_alu/rctl_q[[][78]]
g_slot*.u_alu/wr_q
