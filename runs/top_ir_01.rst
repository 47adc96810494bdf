Top IR estimate at the virus power
==================================

The placed top's grid was analyzed with ``make top-ir``, which runs
``analyze_power_grid`` on both nets at TT (0.70 V). The session builds a
clock tree that is not saved, so that the clock current spreads over its
buffers. Each net is fed only at its bumps, as 2 um squares at the points of
``build/bolson_hvx/pins/bumps.txt``: three points on each of its M9 straps
under every pad of 16 um, in 17 columns and 3 rows at a 50 um pitch. The
same points, as ``[power]`` rows, are printed by ``make top-pdn`` in
``build/bolson_hvx/logs/3_pdn.log``.

Power
-----

Every input and every flop output of the top toggles once in each ``clk``
cycle, and the logic between them takes the activity that follows. The top's
own cells then draw 44.4 mW. The tiles' views carry no power, so each tile is
given an equal share of the rest of the die's 0.5 W (57.0 mW), which the
analysis spreads over the tile's M6 pins. The tile's own virus estimate is
121 mW (Tile IR estimate at the virus activity), so the grid was also solved
with 121 mW a tile, about 1.0 W for the die.

M8 and M9 have no resistance in the platform. The flow gives them the
extraction rules' values (8.4 and 8.9 ohm/um at their least width, about
0.34 and 0.36 ohm/sq). Sign-off takes 0.401 ohm/sq on M7 to M9, and each case
was solved that way too.

Grid
----

The first grid lost half its M8 and M9 straps without a message: pdngen kept
one strap of a group when each strap of the group had its own
``add_pdn_stripe``. One call with a list of nets (``-nets {VDD VDD VSS VSS}``)
draws them all. With M7 straps 4.35 um apart, the rails of the 8 um channels
reached one strap of each net, and a cluster of repeaters at a channel's foot
dropped 15.9 mV on VSS. M7 straps of 0.288 um, 2.176 um apart, cured it.

With groups of 2 um M8 straps, each rail has a third of M8, and the bays'
own load then sets the worst drop. On the stand-in's die, 16 bump columns
left each bay up to 74 um from a pad of the far rail:

.. list-table:: Worst drop at sign-off resistance, stand-in tile, 0.5 W
   :header-rows: 1

   * - M8
     - Pad (um)
     - VDD
     - VSS
   * - 2 um straps at 3 um, a third a rail
     - 16
     - 2.07%
     - 2.16%
   * - 2 um straps at 3 um
     - 25
     - 1.90%
     - 2.00%
   * - 0.496 um straps at 0.536 um, 46% a rail
     - 16
     - 1.63%
     - 1.71%
   * - 0.496 um straps at 0.536 um
     - 25
     - 1.47%
     - 1.54%

The real tile's die holds 17 columns, with VDD at both edges:

.. list-table:: Worst drop, tile ``5_place``
   :header-rows: 1

   * - M8
     - Tile power (mW)
     - Resistance of M8, M9
     - VDD
     - VSS
   * - 2 um straps, a third a rail
     - 57.0
     - extraction rules
     - 0.97%
     - 1.23%
   * - 2 um straps, a third a rail
     - 57.0
     - 0.401 ohm/sq
     - 1.07%
     - 1.37%
   * - 2 um straps, a third a rail
     - 121
     - 0.401 ohm/sq
     - 1.99%
     - 1.81%
   * - 0.496 um straps, 46% a rail
     - 57.0
     - extraction rules
     - 0.66%
     - 0.99%
   * - 0.496 um straps, 46% a rail
     - 57.0
     - 0.401 ohm/sq
     - 0.74%
     - 1.10%
   * - 0.496 um straps, 46% a rail
     - 121
     - 0.401 ohm/sq
     - 1.57%
     - 1.47%

The space table lets M8 straps under 0.5 um stand 0.04 um apart, where 2 um
straps need 1 um. ``flow/top/pdn.tcl`` therefore lays 0.496 um straps, VDD and
VSS in turn, 0.536 um apart. All straps stay within the LEF's 2 um limit, but
each rail has 46% of M8, against a third with 2 um straps. M9 keeps its
groups of 2 um straps under the bump columns.

Result
------

``make top-ir`` on the final placement::

   top cells 44.4 mW, each tile 57.0 mW, die 500.0 mW
   VDD worst drop 4.60 mV, 0.66% of 0.70 V, at an input buffer of the north margin
   VSS worst drop 6.96 mV, 0.99% of 0.70 V, at a clock buffer in the west bay

At the tile's own virus power and sign-off resistance the worst drop is
1.57% on VDD, at ``u_tile1``, within the top's 1.8%.

Not checked
-----------

* The tiles are taken as loads on their M6 pins. Their own drop (0.6%) comes
  on top, and the solver takes pin metal that no via reaches as joined to the
  nearest metal in the tile (PSM-9101).
* A tile narrower than about 85.5 um makes the die hold 16 columns, and the
  bays then lie up to 74 um from the far rail's pads, as on the stand-in.
* The top's activity is a stand-in for the virus run, whose VCD does not
  exist yet. The session's clock tree is not the one that will be built.
* The narrower M8 straps are not yet checked against the deck; the space
  rules that the deck holds beyond the LEF for M8 are among those that
  sign-off lets stock blocks break.
* Current density is not judged.
