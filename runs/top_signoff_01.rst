Top sign-off of the routed top
==============================

The routed top (Top clock tree, routes and GDS) was signed off whole with
``signoff run signoff/bolson_hvx.toml -j 8``, on the routed tile that passed
its own whole sign-off. The early run on the placed top
(``--early build/bolson_hvx/5_place/bolson_hvx.def``) had passed all 5 of its
checks before.

First run
---------

The first whole run failed four checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Cause
     - Fix
   * - crossings
     - ``other/rst_n``
     - a shift-mode entry for the reset bypass, which sign-off does not search
       in shift mode, so it matched nothing
     - entry removed
   * - drc
     - ``rule/V6.S.1-2-3``, 207 markers
     - V6 arrays at 66 nm pitch (34 nm apart) on the M7 straps at x = 317.0
       and 505.4 um, which the tiles' halos narrow to 0.258 um
     - ``-cut_pitch 0.078`` on the grid's stacks from M2 to M7
   * - slack
     - setup/func/SS -20.0 ps (2,087 endpoints), hold/func/FF and
       hold/shift/FF -4.9 ps (72)
     - the north inputs, see below
     - none in the layout
   * - record
     - no row in ``runs/signoff.csv``
     - first run of the top
     - second run with ``--record``

The fixes rebuilt the top from the grid onwards. The new placement gave a
tree 35 ps shorter (211 to 440 ps at SS) and a different route.

Second run
----------

The second run was made with ``--record`` once the first's fixes were in.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - crossings
     - FAIL, 7 of 8
     - PASS, 7 of 7
   * - slack, setup/func/SS
     - -20.0 ps, 2,087 endpoints
     - -12.1 ps, 1,553 endpoints
   * - slack, hold/func/FF and hold/shift/FF
     - -4.9 ps, 72 endpoints
     - met
   * - drc
     - FAIL, 207 markers of V6.S.1-2-3
     - PASS
   * - bench, coverage, gatesim
     - PASS
     - FAIL on ``test=ack_edge``
   * - record
     - ERROR
     - N/A, 15 figures written to ``runs/signoff.csv``

Every other check passed in both runs, among them lvs, routing, ir, grid,
clocks, electrical, equiv, rtl, mutants, macros, levels and goals. Power
came out at 520 mW in the second run, and the vector rate at 1.47 billion a
second. The verdict of the second run is SIGNOFF FAIL, on bench, coverage,
gatesim and slack.

In the second run every setup miss is an act input at a tile pin:

.. list-table:: Setup at SS by tile, sign-off's timing
   :header-rows: 1

   * - Tile
     - Worst setup (ps)
     - Misses
     - Worst hold at FF (ps)
   * - 0
     - -8.5
     - 184
     - +5.4
   * - 1
     - -6.8
     - 157
     - +5.9
   * - 2
     - -8.0
     - 199
     - +6.4
   * - 3
     - -11.1
     - 292
     - +6.0
   * - 4
     - -12.1
     - 185
     - +12.3
   * - 5
     - -11.8
     - 144
     - +14.7
   * - 6
     - -8.8
     - 180
     - +4.9
   * - 7
     - -10.2
     - 212
     - 0.0

The tile figures come from an openroad session of the same database,
parasitics, Liberty and constraints, which gave sign-off's worst figures
exactly. In both runs sign-off read the act inputs 7 to 8 ps worse in setup
and 5 to 9 ps better in hold than the router did on its own extraction. The
two pick different registers as the reference of the port budgets: on the
first top the router took ``u_egress/g_group[3].staged_group[0]``, sign-off
``u_core_reset/stages[0]`` at SS and ``u_drain_ctrl/drain_violation`` at FF.
The cause of the north misses and what would cure them are in Top clock tree,
routes and GDS.

The new bench test ``test=ack_edge`` fails on the RTL as well as on both
netlists (``flag_t0`` expected 5694, read 6692 at ``clk`` cycle 4908), so it
is no matter of the layout. The bench and ``design.json`` that add it are
still being edited.

Pending
-------

The remaining misses stand in ``signoff/pending``.

Not checked
-----------

* The router's timing was not brought to agree with sign-off's on the act
  inputs, so the ECO repairs against figures 5 to 9 ps off.
* Flat timing across the tiles was not run.
