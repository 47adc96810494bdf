Top clock tree, routes and GDS
==============================

The top was taken from the scan-stitched placement to a routed database,
GDS and picture with ``make top-final top-gds top-route-picture``, on the
routed tile's hand-off views (Routed tile views at the top). Each stage is a
script in ``flow/top/``: ``cts.tcl``, ``grt.tcl``, ``route.tcl`` and
``eco.tcl``, then ``gds.py``. All four layout stages run on 8 threads and
time SS and FF together, with the functional constraints read again after
the tree.

Clock tree
----------

The tree builder counts each tile's insertion delay from its view, so it
reaches every tile clock pin about 205 ps (SS) before the top's registers.
In the final run the top's registers sit at a mean of 423 ps from the ``clk``
pin at SS, the tile pins at 215 to 222 ps; in the first routed top they were
466 ps and 245 to 255 ps. The builder leaves the tiles' registers 10 to 13 ps
from the mean of the top's, so each tile pin gets a driver of its own, sized from BUFx2 to
BUFx24 for the offset aimed at. A pin that even BUFx2 leaves early gets a
further buffer. ``flow/top/clock_balance.tcl`` reports the offsets
(``6_cts/reports/balance_*.rpt`` and the same in later stages). The drivers
are sized again on the global routes, and the ``ring_clk`` ones once more in
the ECO, on the extracted routes.

Setup repair keeps away from the clock tree (``-skip_last_gasp``), which it
would otherwise change at the cost of the balance. ``scan_en`` and
``test_mode`` are left free during the repairs, so the shift paths get their
hold buffers too.

Clocks take M6 and M7, whose wire RC is about half of M5's. On the first
placement the registers' latency came out about the same as on M4 to M7
(466 ps at SS).

Routes and ECO
--------------

Global routing on M2 to M7 (adjustment 0.25) was left with 53 tracks of
overflow on 52 gcell edges after its first routes, and none after the
repair. Detailed routing finished with no violations. The ECO then times the
extracted routes at SS and FF (one SPEF read for each corner), repairs setup
and hold in two rounds and routes what changed; it also ended with no
violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Worst tile offset, SS / FF (ps)
   * - Placement, ideal clocks
     - +45.8
     - 0
     - +23.5
     -
     -
   * - Clock tree
     - -5.6
     - -345
     - +1.1
     - 0
     - +8.0 / +5.1
   * - Global route
     - -10.8
     - -2,402
     - +0.6
     - 0
     - +4.2 / -5.7
   * - Detailed route
     - -14.1
     - -370
     - -8.7
     - -999
     - -27.3 / -26.0
   * - ECO, final
     - -3.8
     - -106
     - -4.8
     - -100
     - +12.2 / -15.2

These are the figures of the final run, after the grid's V6 fix (Top sign-off
of the routed top). The first routed top, which was signed off once, came out
of the same scripts with a placement that the older grid gave: its ECO ended
at -12.6 ps of setup (TNS -9,016 ps) and -13.6 ps of hold (TNS -5,473 ps),
with all but 33 misses on the act inputs. The two runs differ only in the
grid's vias, so the north inputs' result moves by about 10 ps with the
placement.

The detailed routes moved the ``ring_clk`` tiles up to 27 ps early, which
the ECO's sizing brought back to within 15.2 ps. The ``clk`` tiles stayed
within 12.2 ps through the route. The final database holds 18,020 cells
besides fill, taps and tiles: 7,232 of them are hold buffers (mostly BUFx2
and BUFx4), 865 (4.8%) are SLVT. About 650 of the hold buffers delay the
west inputs to the ingress registers: with input delays counted from the
mean clock arrival and 5% derates on clock paths of some 450 ps, each of
those needs about 40 ps more.

The north inputs
----------------

In the flow's own timing of the final run, every remaining miss but two lies
on the ``act_t*`` inputs, between the port buffer and the tile's ``act_in``
pin:

.. list-table:: Misses after the ECO, by tile, final run
   :header-rows: 1

   * - Tile
     - Worst setup at SS (ps)
     - Setup misses
     - Worst hold at FF (ps)
     - Hold misses
   * - 0
     - -3.7
     - 28
     - +1.9
     - 0
   * - 1
     - -3.0
     - 15
     - +3.3
     - 0
   * - 2
     - 0.0
     - 0
     - +0.8
     - 0
   * - 3
     - -1.6
     - 7
     - -1.1
     - 1
   * - 4
     - -3.8
     - 21
     - +5.6
     - 0
   * - 5
     - -2.7
     - 7
     - +7.4
     - 0
   * - 6
     - -2.9
     - 10
     - +0.8
     - 0
   * - 7
     - -3.4
     - 13
     - -4.8
     - 55

The other two are ``flag_t2[5]`` and ``[6]`` at -0.3 ps. In the first routed
top, 2,087 endpoints missed setup in sign-off's timing (-20.0 ps) and 72
missed hold (-4.9 ps), all of them act inputs, and 509 bits missed both in
the flow's timing.

The worst setup path at SS of the first routed top, with the clock paths shortened::

   u_egress/g_group[3].staged_group[0]$_DFF_P_/CLK         481.0   reference pin, late
   input external delay                        442.0       923.0
   act_t2[230] (in)                              9.3       932.4
   input1653/Y (BUFx4_ASAP7_75t_L)              34.2       966.6
   u_tile2/clk (hvx_tile)                                  905.8   capture, early
   clock uncertainty                           -20.0       885.8
   library setup time                           68.2       954.0
   slack (VIOLATED)                                        -12.6

Its port buffer is a slow one, which the hold repair left there for the hold
of the same input at FF.

The window is set by the budgets, not by the layout. The tile meets
``act_in`` with 7.2 ps to spare against its 482 ps budget (its own sign-off
at SS), and the top's port buffer and wire take about 30 ps of the 40 ps
that the specification allows for them. The derates then take 5% of the
late reference path and of the early path to the tile pin, about 30 to 35 ps
at SS and 20 ps at FF, which no budget allows for. Setup at SS wants the
tiles' registers some 15 ps after the top's, and hold at FF wants them on
time, so the balance of the tiles' clocks can at best split a window of a
few ps, and hold buffers on one side of it cost setup on the other. Which
side misses, and by how much, moves with the placement, as the two runs
above show. The tiles are aimed on time at SS and 3 ps early at FF
(``balance_aims``). On the first routed top, aiming them 10 ps late at SS
moved the misses to hold, and letting hold repair break setup
(``-allow_setup_violations``) met hold at a setup cost of 43 ps.

A faster trunk would narrow the derates only a little, since the tiles'
insertion delay alone puts the top's registers 205 ps behind the tile pins.
The tile's ``act_in`` budget would have to allow for the derates of the
top's clock paths, or the tile take some hold on ``act_in`` itself.

GDS and picture
---------------

``flow/top/gds.py`` reads the final DEF with the kit's cells by their
FOREIGN names and fills the tile's cell from ``build/hvx_tile/final/hvx_tile.gds``.
The tile's GDS holds the kit's cells too: they are taken from the top's copy,
so that no kit cell comes twice or under a new name. Its via cells are the
router's own and differ from the top's of the same name (``VIA45_1_2_58_58``
has a narrower M5 in the top), so they are kept under the tile's name::

   gds: 115 cells under hvx_tile, 51 of them copied from its GDS
   gds: top cell bolson_hvx, 1196889 instances, 165 cells; hvx_tile holds 813487 instances
   gds: wrote build/bolson_hvx/final/bolson_hvx.gds, 176962338 bytes

The picture is ``build/bolson_hvx/pictures/bolson_hvx_route.png`` (94 kB).
It shows the grid and the pins over a placement density map, which the
routed DEF leaves unfilled.

Not checked
-----------

* The balance is tuned on estimated wires at the tree and the global route,
  and the detailed routes moved single tiles by up to 14 ps. The ``clk``
  drivers are not sized again on the extracted routes, because their new
  routes moved the tiles further than the sizing gained.
* Flat timing across the tiles was not run.
