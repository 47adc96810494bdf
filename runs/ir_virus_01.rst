IR drop at the virus load
=========================

Both routed levels were analyzed with ``make ir-virus`` on the layouts of the
working tree after e2ce51d, the last ones before the new clock tree. The
target runs sign-off's ``power`` and ``ir`` items alone (``--only power,ir``)
on each level into ``build/ir_virus``, and ``scripts/ir_virus.py`` then reads
sign-off's voltage files, draws a map of each rail and finds hot spots. The
figures will be redone on the final layouts.

Virus power
-----------

Sign-off takes the power from the benches' ``test=workload`` run on the
routed netlist, at TT (0.70 V) and at the signed-off periods. In the tile's
run every slot is driven with random action words in each cycle and the
vector is inverted each cycle. The power is the average of the whole run,
configuration and drain included.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Source
     - Activity
   * - ``hvx_tile``
     - 63.64
     - Tile bench, ``test=workload``, 3,138.6 ns
     - 7,657 flop outputs toggle 0.54 times a cycle on average, the data
       and action inputs 0.75; ``hv_in_valid`` is high for 87% of the run
   * - ``bolson_hvx``
     - 526.47
     - Top bench, ``test=workload``, 5,768.1 ns, for the top's own 17.35 mW;
       each tile at the tile run's 63.64 mW
     - 2,531 flop outputs of the top toggle 0.34 times a cycle on average;
       ``hv_in_valid`` is high for 47% of the run

This is 16% above the 55 mW a tile of the plan (Bolson-HVX specification,
Virus power), and 5% above the die's 0.5 W.

Sign-off gives each tile of the top the power of the tile's own whole
sign-off run, which it looks for under ``build/signoff``. Where that run is
missing, as in a fresh clone, the top's power item counted the top's cells
alone (17.35 mW), and its ``ir`` item passed at 0.54% with the tiles drawing
nothing::

   note: the power of hvx_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   pass drop/VSS: 0.544 % (at most 1.8), 3.81 mV at clkbuf_leaf_11_clk (13.824, 36.18)

The target therefore runs the top from a configuration in ``build/ir_virus``
that includes the top's own and sets ``power.macro_mw.hvx_tile`` to the power
of the tile run made just before, so that both levels stand on the same
layouts. The script refuses a top whose tiles draw nothing.

Worst static drop
-----------------

Percentages are of VDD at TT for both rails. Static drop grows in proportion
to the current, so the drop at 1.25 times the virus power is 1.25 times the
drop at the virus power.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Drop (mV)
     - Of 0.70 V
     - Of the share
     - At 1.25 times
     - Where (um)
   * - ``hvx_tile`` VDD
     - 2.81
     - 0.401%
     - 67% of 0.6%
     - 0.501%
     - 17.33, 62.37, ``rebuffer3118`` in the crossbar columns of slots 0
       and 1
   * - ``hvx_tile`` VSS
     - 2.60
     - 0.371%
     - 62% of 0.6%
     - 0.464%
     - 17.23, 62.64, ``rebuffer1214``, beside it
   * - ``bolson_hvx`` VDD
     - 11.96
     - 1.708%
     - 95% of 1.8%
     - 2.135%
     - 361.50, 69.48, the node of ``u_tile3``
   * - ``bolson_hvx`` VSS
     - 4.06
     - 0.580%
     - 32% of 1.8%
     - 0.725%
     - 13.82, 36.18, ``clkbuf_leaf_11_clk`` in the west bay

Sign-off passed both items on both levels. The two levels add against the
3% at 1.25 times the virus power (Bolson-HVX specification, IR drop split):

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum
     - At 1.25 times
     - Margin to 3%
   * - VDD, worst points
     - 0.401%
     - 1.708%
     - 2.109%
     - 2.637%
     - 0.363%
   * - VSS, worst points
     - 0.371%
     - 0.580%
     - 0.951%
     - 1.189%
     - 1.811%
   * - VSS, at ``u_tile7``
     - 0.371%
     - 0.409%
     - 0.781%
     - 0.976%
     - 2.024%

On VDD the top's worst point is a tile, so the sum of the worst points is
also the sum at one place.

Maps
----

Each map takes the worst cell supply pin in every 1 um square, on a scale
from zero to the level's share. Dots are leaf clock buffers, the cross is the
worst pin, the thin box the hottest 10 um square and a thick box a hot spot.
At the top each tile is hatched at the top's drop at its node, the only
figure that the top's analysis gives inside it.

.. figure:: pictures/ir_hvx_tile_VDD.png

   Tile, VDD, at 63.64 mW (this run, ``make ir-virus``)

.. figure:: pictures/ir_hvx_tile_VSS.png

   Tile, VSS, at 63.64 mW (this run, ``make ir-virus``)

.. figure:: pictures/ir_bolson_hvx_VDD.png

   Top, VDD, at 526.5 mW (this run, ``make ir-virus``)

.. figure:: pictures/ir_bolson_hvx_VSS.png

   Top, VSS, at 526.5 mW (this run, ``make ir-virus``)

Hot spots
---------

A hot spot is taken here as a 10 um square where the map averages more than
80% of the level's share: 3.36 mV in the tile and 10.08 mV at the top.
Squares count when at least half of their 1 um squares hold supply pins, and
overlapping hot squares form one hot spot. A patch of 3.5 mV added to the
tile's VDD voltages over 14 um by 14 um was found as one hot spot of 16 um
by 16 um, and a top run whose tiles drew nothing was refused.

The tile has none. Its drop is a set of streaks along single rows: the worst
pin is one of a row of repair buffers in the crossbar columns at y = 62.4 um,
which draw about 0.1 mW over 3 um of row. The hottest 10 um square
averages 1.13 mV, 27% of the share, and lies in the crossbar of slot 0. The
leaf clock buffers do not meet the crossbar's worst rows. 167 of the 358 sit
in the south 25 um, with the ring stop and the configuration words, where
the drop is lowest; 51 lie within the crossbar columns, and none within
10 um of the worst pin. The expected meeting of crossbar rows and leaf clock
buffers (Bolson-HVX specification, Power grid) is not seen on this tree.

At the top, VSS has none. Its hottest square, 3.46 mV in the west bay, holds
511 cells and three leaf clock buffers. On VDD every tile is a hot
spot, at 11.44 to 11.96 mV at its node, 91 to 95% of the share:

.. list-table:: Top's drop at each tile (mV)
   :header-rows: 1

   * - Rail
     - u_tile0
     - u_tile1
     - u_tile2
     - u_tile3
     - u_tile4
     - u_tile5
     - u_tile6
     - u_tile7
   * - VDD at the node
     - 11.57
     - 11.78
     - 11.90
     - 11.96
     - 11.90
     - 11.83
     - 11.72
     - 11.44
   * - VDD beside the tile
     - 7.19
     - 7.51
     - 7.48
     - 7.67
     - 7.67
     - 7.71
     - 7.64
     - 7.40
   * - VSS at the node
     - 1.90
     - 1.79
     - 1.76
     - 1.69
     - 1.72
     - 2.48
     - 2.56
     - 2.87

The cause is where the bump columns stand. A VSS column lies within 9 um of
the middle of every tile, while the VDD columns stand in or beside the
channels, 41 to 58 um to either side. A tile's VDD current therefore crosses half a tile on
M8 and on the tiles' M6 to reach a VDD column, and its VSS current goes
almost straight up. The top's cells within 10 um of each tile's edges drop
7.2 to 7.7 mV on VDD and 1.1 to 2.9 mV on VSS. The top's analysis draws a
tile's current at the middle of each of its M6 pins, which is where the VDD
path is longest, so the figure at the node stands above what a tile drawing
its current over its whole width would see. The true drop over a tile's
middle lies between the two VDD rows of the table. The hot spots rest on that
estimate, as the whole VDD figure of the top does.

Proposed fix
------------

``flow/top/pdn.tcl`` was not changed. The power plan (Bolson-HVX
specification, Power grid) gives the top horizontal straps on M8 alone, and
these carry the sideways spread. Today they alternate VDD and VSS at equal
widths, 46% of the layer each. Since VSS stands at a third of its share,
M8 could be laid VDD, VDD, VSS in turn at the same strap width, about 61% of
the layer for VDD and 31% for VSS. The sideways part of the VDD drop, about
10 mV (the drop at a tile's node less that of VSS), would fall roughly in
proportion to VDD's width of M8, to some 7.5 mV, and the node's drop to about
9 mV, below 80% of the share. This is an estimate, to be checked with
sign-off on a trial grid. M7 runs north to south and M9 lies only under the
bump columns, so neither carries the sideways spread. The tile needs no change: it stands at 67% of its share
with no hot spot. Spreading the leaf clock buffers is not called for on this
tree; the rebuilt tree should be checked by the same target.

Proposed specification text
---------------------------

For the Power grid section, after the paragraph on the worst drop under the
virus load:

   A hot spot is a square of 10 um by 10 um in which the drop map of a level
   averages more than 80% of the level's share of the IR drop at the virus
   power: 0.48% of the supply in the tile and 1.44% at the top (3.36 mV and
   10.08 mV at TT). The map holds the largest drop of any cell supply pin in
   each 1 um square, from sign-off's static analysis of the routed level;
   a square counts where at least half of its 1 um squares hold supply pins,
   and at the top each tile's outline takes the top's drop at that tile.
   Overlapping hot squares are one hot spot. No level is signed off with a
   hot spot. ``make ir-virus`` draws the maps and lists the hot spots.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Tile power item, IR item
     - 294 s, 373 s (about 7 min whole)
   * - Top power item, IR item
     - 126 s, 463 s (about 7 min whole)
   * - Maps and report
     - 9 s
   * - ``make ir-virus``
     - 14 min 13 s, one level at a time, 4 threads

Not checked
-----------

* The tiles' current at the top is the tile bench's, not what the top's
  virus run would draw in them; sign-off notes the top's power and IR drop
  as estimates for this reason.
* Power is averaged over whole runs, in which vectors flow for 87% of the
  tile's run and 47% of the top's; the vectors alone would draw more.
  Glitch power is left out of both.
* The sums add each level's worst point. On VSS they lie apart, so the sum is
  an upper bound.
* The M8 proposal is an estimate from this run's figures, not a solved grid.
  A first trial of it, from a copy of the top's configuration, counted no
  tile power (0 mW for the tiles) and decided nothing.
* The caption under each map names the last commit before the newer layout
  was written. Whether the working tree then held other changes is not known
  to the target.
* Current density is not judged.

Two VDD straps to each VSS on M8
--------------------------------

The top was then built again from the floorplan with M8 laid as VDD, VDD,
VSS in turn (a clean build of commit 69b425e with that grid, the tile of the
same build), and ``make ir-virus`` ran on it with the tiles at 63.64 mW each.
The top's ECO ended as before (setup -9.1 ps, TNS -1.24 ns, hold +3.0 ps), so
the grid did not move the signal routes' timing.

.. list-table::
   :header-rows: 1

   * - Top, worst drop at 526.5 mW
     - VDD and VSS in turn
     - Two VDD to each VSS
   * - VDD
     - 11.96 mV, 1.708%
     - 9.92 mV, 1.417%
   * - VSS
     - 4.06 mV, 0.580%
     - 5.15 mV, 0.735%
   * - VDD hot spots (over 10.08 mV)
     - 8, one over each tile
     - none, hottest square 9.92 mV (79%)
   * - Both levels at 1.25 times, VDD
     - 2.64% of 3%
     - 2.27% of 3%

The grid was taken into the flow.
