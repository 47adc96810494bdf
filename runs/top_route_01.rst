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
The registers then sit 455 to 475 ps from the ``clk`` pin, the tile pins 245
to 255 ps. The builder left the tiles' registers up to 13 ps from the mean
of the top's, so each tile pin gets a driver of its own, sized from BUFx2 to
BUFx24 for the offset aimed at. A pin that even BUFx2 leaves early gets a
further buffer. ``flow/top/clock_balance.tcl`` reports the offsets
(``6_cts/reports/balance_*.rpt`` and the same in later stages). The drivers
are sized again on the global routes, and the ``ring_clk`` ones once more in
the ECO, on the extracted routes.

Setup repair keeps away from the clock tree (``-skip_last_gasp``), which it
would otherwise change at the cost of the balance. ``scan_en`` and
``test_mode`` are left free during the repairs, so the shift paths get their
hold buffers too.

Clocks take M6 and M7, whose wire RC is about half of M5's. The registers'
latency came out about the same as on M4 to M7 (466 ps at SS).

Routes and ECO
--------------

Global routing on M2 to M7 (adjustment 0.25) ended with 24 tracks of
overflow on 24 gcell edges after its first routes, and none after the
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
     - +46.4
     - 0
     - +22.9
     -
     -
   * - Clock tree
     - -15.6
     - -10,920
     - -9.7
     - -1,632
     - -6.7 / +6.3
   * - Global route
     - -5.1
     - -945
     - -19.6
     - -11,499
     - -7.1 / +11.4
   * - Detailed route
     - -12.5
     - -5,795
     - -17.8
     - -7,743
     - -18.6 / -23.9
   * - ECO, final
     - -12.6
     - -9,016
     - -13.6
     - -5,473
     - +13.8 / -16.2

The final offsets of the tiles' registers from the top's (both clocks) lie
within 13.8 ps at SS and 16.2 ps at FF. The ``ring_clk`` ones were up to
23.9 ps off after the route, which the ECO's sizing brought back.

The final database holds 19,000 cells besides fill, taps and tiles: 8,256 of
them are hold buffers (4,456 BUFx2 and 3,800 BUFx4), 780 (4.1%) are SLVT.
About 650 of the hold buffers delay the west inputs to the ingress
registers: with input delays counted from the mean clock arrival and 5%
derates on clock paths of some 460 ps, each of those needs about 40 ps more.

The north inputs
----------------

Every remaining miss but 33 lies on the ``act_t*`` inputs, between the port
buffer and the tile's ``act_in`` pin:

.. list-table:: Misses after the ECO, by tile
   :header-rows: 1

   * - Tile
     - Worst setup at SS (ps)
     - Setup misses
     - Worst hold at FF (ps)
     - Hold misses
   * - 0
     - -12.2
     - 199
     - -13.6
     - 307
   * - 1
     - -12.6
     - 261
     - -10.2
     - 191
   * - 2
     - -12.6
     - 249
     - -10.7
     - 206
   * - 3
     - -12.1
     - 235
     - -4.7
     - 9
   * - 4
     - -12.3
     - 239
     - -6.4
     - 32
   * - 5
     - -12.6
     - 123
     - -11.5
     - 232
   * - 6
     - -10.8
     - 97
     - -0.9
     - 2
   * - 7
     - -11.3
     - 195
     - -4.3
     - 80

509 of the 2,528 ``act_in`` bits miss both. The other 33 misses are west
inputs to the ingress registers whose hold buffers cost them up to 2.1 ps of
setup.

The worst setup path at SS, with the clock paths shortened::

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

The window is closed by the budgets, not by the layout. The tile meets
``act_in`` with 7.2 ps to spare against its 482 ps budget (its own sign-off
at SS), and the top's port buffer and wire take about 30 ps of the 40 ps
that the specification allows for them. The derates then take 5% of the
late reference path and of the early path to the tile pin, about 35 ps at SS
and 20 ps at FF, which no budget allows for. Setup at SS wants the tiles'
registers some 15 ps after the top's, and hold at FF wants them on time, so
no balance of the tiles' clocks meets both, and hold buffers on one side of
the window cost setup on the other. The tiles are aimed on time at SS and
3 ps early at FF (``balance_aims``). Aiming them 10 ps late at SS moved the
misses to hold, and letting hold repair break setup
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

   gds: 115 cells under hvx_tile, 58 of them copied from its GDS
   gds: top cell bolson_hvx, 1202529 instances, 167 cells; hvx_tile holds 813478 instances
   gds: wrote build/bolson_hvx/final/bolson_hvx.gds, 180355472 bytes

The picture is ``build/bolson_hvx/pictures/bolson_hvx_route.png`` (95 kB).

Not checked
-----------

* The balance is tuned on estimated wires at the tree and the global route,
  and the detailed routes moved single tiles by up to 14 ps. The ``clk``
  drivers are not sized again on the extracted routes, because their new
  routes moved the tiles further than the sizing gained.
* Flat timing across the tiles was not run.
