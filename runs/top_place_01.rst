Top placement from the first netlists
=====================================

The first top netlist (5,817 cells, 2,531 flops, tiles as black boxes) was
taken to a legal placement with ``make top-place top-picture TOP_SYNTH=no``,
with the tile views of the placed tile (see Tile views for the top). Timing is
at SS with ``constraints/bolson_hvx_func.sdc`` and the tiles' SS view, so 5%
OCV and 20 ps of setup uncertainty are in every figure. Clocks are ideal.

Floorplan
---------

The die follows from the tile's size (87.750 x 117.990 um). A tile origin on
multiples of 0.108 um in x and 2.16 um in y keeps the tiles' M3 and M4 pins
on the top's tracks and the tiles on the row pairs. Each margin is rounded up
to that grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Aimed at (um)
     - Layout (um)
   * - Die
     - 800 x 132
     - 820.854 x 132.840
   * - Channel between tiles
     - 10 (at most 12)
     - 10.098
   * - West and east bays
     - 24
     - 24.084
   * - South strip
     - 10
     - 10.800
   * - North margin
     - 4
     - 4.050

The die is 21 um wider than aimed at because the tile is 2.75 um wider. Rows
are cut 1 um around each tile, and 9,596 taps and end caps stand 20 um apart.
Every pin of ``hv_in_data`` and ``hv_out_data`` lies at the height of its
tile pin, and every ``act_tk`` and ``flag_tk`` pin over its tile pin. Parity
bit i lies between bytes i and i + 1. ``hv_in_hold`` is at the west end of the
south strip, and the clocks at the middle of the south edge
(x = 410.3 um). The pin orders are in ``build/bolson_hvx/pins/``.

Placement
---------

Synthesis keeps the units' hierarchy, so each cell of a unit carries its
instance name. Ingress and its port buffers are held in the west bay, egress
in the east bay, and ring master, drain control and the reset synchronizers
in the south strip, by regions during global placement. The 2,688 buffers of
the match interface sit in the north margin.

The legalizer keeps every other cell out of a region, also one of type
INCLUSIVE. In the first runs the port buffers of the west and east edges, which
belonged to no region, were pushed into the corners of the north margin and
the south strip (414 input buffers in the 24 x 8 um north-west corner). Port
buffers now join the region that holds their pin, and the regions are
removed after global placement, so that repair buffers go where they are
needed. Afterwards 7 of 2,789 cells of the west units, 11 of 2,771 of the
east units and 4 of 644 of the south units lie outside their areas.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - Area with tiles (um2)
   * - Stand-in tile, router's views
     - -193.6
     - -18,274
     -
     - 82,037
   * - Stand-in tile, openroad's views
     - +77.6
     - 0
     -
     - 81,911
   * - Tile ``5_place`` views
     - +92.3
     - 0
     - +15.1
     - 84,534

The worst path runs from ``act_t3[198]`` through its port buffer to the
tile's ``act_in`` pin::

   input external delay                          442.0
   act_t3[198] (in)                      10.4    452.4
   input1069/Y (BUFx3)                   57.7    510.1
   u_tile3/act_in[198] (hvx_tile)         1.7    511.8
   library setup time                   -58.9    601.1
   slack (MET)                                    89.3

The top has 11,027 cells, 4,084 of them port buffers, and 25 SLVT cells.
Utilization over the die, tiles included, is 78%. The picture is
``build/bolson_hvx/pictures/bolson_hvx_place.png`` (95 kB).

Not checked
-----------

* Scan: the top's flops are not yet swapped for scan flops, and chains 10
  to 12 are not stitched. ``make scan`` stops at ``top-scan``.
* Clocks are ideal. The top's tree, which must reach each tile's clock pin
  early by the tile's insertion delay, is not built, and hold is not
  repaired.
* Routing, DRC and the grid's vias against the deck wait for the routed
  stage. pdngen left 323 stacks from M2 to M7 obstructed and 222 ripped up,
  all in the 1 um halos beside the tiles; both nets pass
  ``check_power_grid``.
* The sign-off configuration is not run. It needs the tile's views under
  ``[[macro]]`` and the bumps' feed points under ``[power]`` (see Top IR
  estimate at the virus power).
