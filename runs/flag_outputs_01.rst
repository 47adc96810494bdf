North flag outputs in flat timing and sign-off
==============================================

The top's sign-off passes the north flag outputs ``flag_t*`` at SS with
+44.3 ps, while the project's flat timing of the same layout failed them in
functional mode by 17.5 ps, worst on ``u_tile7/flag_out[3]`` to
``flag_t7[3]``. The figures below come from the working tree after e2ce51d,
with the routed tile and its hand-off views of commit 0448b83 and the routed
top of commit 83a1806. Sign-off's slack was run again with
``signoff run signoff/bolson_hvx.toml --only slack``, and the path was traced
in the same constraints through the views and through the flat netlist, in
sign-off's timer (OpenSTA) and in the router's timer that flat timing uses.

Cause
-----

The tile's views are not the cause. Through the views and through the flat
netlist, with one timer, one set of top parasitics and one reference
register, ``flag_t7[3]`` differs by 2.6 ps at SS, where the views are the
more pessimistic, and by 1.5 ps in hold at FF, where they are the more
optimistic. Both come from the tile's clock pin, which the view gives as one
10.9 fF load, so the top's last clock buffer reads 2.5 ps slower at SS than it
does into the tile's wire. From that buffer's output to ``flag_out[3]`` the
view and the flat path agree within 0.3 ps. The views were written from
constraints without a ``set_driving_cell``, one corner a run, and the SS and
FF views written again from the same database came out identical.

Two differences make up the rest.

* The flat script counted the budgets from a tile register. Sign-off's
  ``at_mean_arrival`` leaves out block instances and clock gates, so at the
  top it sees only the top's own registers. In the flat netlist the same
  call also sees the tiles' 61,256 registers, 24 times as many as the top's,
  and chose ``u_tile0/u_in/act_r0[43]``, 9.6 ps before the mean of the top's
  own registers at SS. That register shares only the first buffer of the
  tree with tile 7. Its early arrival is 8.3 ps before that of sign-off's
  register, and the common path gives back 4.9 ps instead of 22.1 ps. On
  ``flag_t7[3]`` that cost 25.6 ps.
* The two timers clock an output's reference register on different edges.
  Sign-off's timer takes the reference register on the same edge as the
  data, late for setup and early for hold, so the 5% derates on its 440 ps
  path do not count. The router's timer takes the opposite edge and gives
  back the common part of the tree. On the flat netlist with sign-off's
  reference that is +46.8 ps against +8.0 ps on ``flag_t7[3]`` at SS, and
  23 to 27 ps in hold at FF. For an input both timers launch from the
  reference register's late edge in setup and give nothing back, so the act
  inputs are not affected.

The path at SS, with sign-off's reference register
``u_egress/g_group[8].out_group[1]`` (times in ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Sign-off, through the views
     - Flat, router's timer
   * - Top's tree to ``clkbuf_leaf_7_clk`` output, late
     - 250.4
     - 239.0
   * - Wire into the tile
     - 2.5 to the pin (slew 31.6)
     - 9.5 to the tile's root buffer (slew 42.0)
   * - Tile's tree, clock to output, inverter and output buffer
     - 343.7 in the view's arc
     - 216.3 + 69.8 + 16.9 + 33.4
   * - Slew and load at ``flag_out[3]``
     - 13.2 ps, 0.90 fF
     - 13.4 ps, 0.95 fF
   * - Top's hold buffer and port buffer
     - 22.3 + 36.4
     - 22.5 + 36.4
   * - Data arrival
     - 655.5
     - 643.9
   * - Reference register, edge, arrival
     - late, 481.7
     - early, 411.8
   * - Common path given back
     - 0
     - 22.1
   * - Uncertainty and output delay
     - -20, -442
     - -20, -442
   * - Slack
     - +44.3
     - +8.0

Sign-off extracts the top again, which makes the top's tree about 9 ps
slower than the routed SPEF that flat timing reads. It moves the reference
register by the same amount, and the slack by 0.1 ps.

.. list-table:: ``flag_t7[3]`` setup at SS, from sign-off to the old flat timing
   :header-rows: 1

   * - Step
     - Slack (ps)
     - Change (ps)
   * - Sign-off, through the views, its own extraction
     - +44.29
     -
   * - Same, routed SPEF of the top
     - +44.21
     - -0.08
   * - Flat netlist, sign-off's timer
     - +46.83
     - +2.62
   * - Flat netlist, router's timer
     - +8.04
     - -38.79
   * - Flat netlist, router's timer, tile register as reference
     - -17.52
     - -25.56

Fix
---

The flat script now cuts the tiles' clock root cells (16) while the
constraints are read and ``at_mean_arrival`` picks the reference, and joins
them again before timing. The budgets then count from the register nearest
the mean of the top's own registers, as in sign-off. The script stops if the
reference lies in a tile. Run once with the cut left out, it stopped with::

    budgets on clk count from u_tile0/u_in/act_r0[43]$_DFF_P_/CLK, a tile register, not one of the top's own

The views and their script were left as they are.

Results
-------

Sign-off's slack, which the fix does not touch::

    OPEN  slack        35 of 36 items passed, 92 s
            fail setup/func/SS: -0.009138 ns (at least 0), act_t7[271] to u_tile7/act_in[271]; 357 of 12689 endpoints miss, by 1.064 ns in all

Flat timing after the fix::

    flat: budgets on clk count from u_egress/g_group[1].out_group[39]$_DFF_P_/CLK at SS: 441.6 ps, -0.4 ps from the mean of the top's own registers
    flat: north act in  SS  setup    -11.06  act_t7[271] -> u_tile7/u_in/act_r0[268]$_DFF_P_/D
    flat: north flags   SS  setup      2.50  u_tile4/u_merge/flag_out[9]$_SDFFE_PP0P_/QN -> flag_t4[9]
    flat: FAIL in mode func, clocks propagated, 2 misses, 31 s
    flat: PASS in mode shift, clocks propagated, limit 0 ps, 31 s

.. list-table:: Flat timing, functional mode (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Sign-off
   * - Reference for ``clk``
     - ``u_tile0/u_in/act_r0[43]``, -9.6 from the top's mean at SS
     - ``u_egress/g_group[1].out_group[39]``, -0.4
     - ``u_egress/g_group[8].out_group[1]`` at SS
   * - Reference for ``ring_clk``
     - ``u_tile6/u_cfg/g_word[12].word_q[24]``
     - ``u_ring_reset/stages[2]``
     - ``u_ring_master/data[10]`` at SS
   * - North flags, setup at SS
     - -17.52 (``flag_t7[3]``)
     - +2.50 (``flag_t4[9]``)
     - +44.27 (``flag_t7[1]``)
   * - North flags, hold at FF
     - +22.52 (``flag_t5[4]``)
     - +24.67 (``flag_t1[8]``)
     - +58.70 (``flag_t5[4]``)
   * - North inputs, setup at SS
     - +1.08
     - -11.06 (``act_t7[271]``)
     - -9.14 (``act_t7[271]``)
   * - North inputs, hold at FF
     - +5.21
     - +4.43 (``act_t3[255]``)
     - +1.28 (``act_t3[234]``)
   * - Verdict
     - FAIL on the flags
     - FAIL on the act inputs
     - open on the act inputs

On the same endpoints flat timing and sign-off now differ by 1.4 to 1.9 ps
on the act inputs (``act_t7[271]`` and ``act_t2[245]`` at SS,
``act_t5[51]`` at FF) and by 3.1 ps in hold on ``act_t3[255]`` at FF. The
flags still differ by 44.4 ps on ``flag_t4[9]`` at SS and by 36.8 ps on
``flag_t1[8]`` in hold at FF, the timers' reference edge above. Flat timing
gives the lower figure and still passes. Sign-off picks a reference register
for each corner from its own extraction, and flat timing one for both
corners from the routed SPEF. The two registers sit on other branches of
the top's tree, which moves ``flag_t7[3]`` by 2.1 ps in the router's timer.

Not checked
-----------

* Flat timing in sign-off's timer was run in sta for the flag paths alone,
  not as a whole. The same in openroad, with its hierarchical linking, read
  the tiles' clocks 24 ps early at SS and was not used.
* The TT views, and the views' ring and scan arcs, were not traced.
* ``signoff/pending`` and the README still describe the old flat miss on the
  flags.
