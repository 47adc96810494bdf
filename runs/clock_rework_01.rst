Clock rework trials
===================

The top's north inputs miss setup at SS by 9.1 ps (whole sign-off run of
commit 83a1806). Two clock effects cause it. The 5% derates cost about 10% of
the insertion on every north path, and the tiles' registers sit up to 12 ps
early at SS and late at FF against the top's, because the branch to a tile is
wire-heavy and the top's own branches are cell-heavy. Both the tile's tree and
the top's were rebuilt in trials to shorten them and to give the two kinds of
branch the same mix of wire and cells. Neither trial was taken into the flow,
so this counts as one attempt on the north inputs, after the sizing of the
north chains (North inputs after the first full pass).

All trials ran on the placements of commit e2ce51d, which the flow rebuilt on
this machine, with the tile views of that build. Figures before routing come
from the placement estimates, with clock wires at M5 (tile) or M6 (top) RC.

Tile tree
---------

The stock builder gives the tile's ``clk`` tree 6 to 7 levels and 215 to 226
ps at SS (217 leaf buffers for 6,588 sinks). Each level costs 27 to 37 ps at
SS, of which some 25 ps is the LVT buffer's own delay. Four trials tried to
take levels out:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - ``clk`` at SS
     - Note
   * - a0
     - Stock builder, as the flow
     - 215.4 to 226.4 ps, depth 6 to 7
     - Reference
   * - a1
     - Clock gates sized by their register count (ICGx2 to ICGx8DC) and moved
       to the middle of their registers, then the builder
     - 216.5 to 225.9 ps, depth 5 to 7
     - ``ring_clk`` 9 ps shorter (143.6 to 150.1 ps)
   * - a2
     - Builder with inverters only
     - 217.2 to 226.5 ps, depth 9 to 13
     - Setup -13.8 ps
   * - b1
     - Own tree in four levels: root, branches, clock gates or group buffers
       of free registers, leaves of at most 32 registers (BUFx12)
     - 145.3 to 265.9 ps, mean 218.8 ps
     - Leaf slew 73 ps
   * - b3
     - As b1 with leaves of 24 on BUFx24 and six branches
     - 152.4 to 306.4 ps, mean 241.3 ps
     - Gate slew 162 ps

With fewer levels each level drives about three times the load. In b3 the
root took 52.7 ps into 49.7 fF, a branch 51.4 ps, a gate driving 32 leaves
69.2 ps with a 162 ps slew, and a leaf behind it 92.2 ps::

     8   49.7   44.1   52.7   64.8 ^ clk_root_15257/Y (BUFx24_ASAP7_75t_L)
     4   27.7   29.7   51.0  115.8 ^ clk_branch_15249/Y (BUFx24_ASAP7_75t_L)
    32   96.0  162.1   69.2  185.0 ^ u_hdr/g_cg[1].u_cg/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    18   11.3   25.3   92.2  277.2 ^ clk_leaf_1965076/Y (BUFx24_ASAP7_75t_L)

So about 210 ps is the tile's floor with LVT clock cells at SS, and the tile
keeps the builder's tree.

Top trunk
---------

A script built a trunk of each clock along the south strip at y = 5 um. Each
tile pin had a driver of its own below it, the drivers were joined in pairs by
nodes at the middle of each pair, up to a root at the port, with a repeater on
every span over the reach. Every tile pin then sat behind the same cells and
343 um of trunk. The top's registers came in three groups (ingress, egress,
south strip), each behind a tap hung on the nearest first-level node. The
builder grew only the leaf trees below the taps and the top's clock gates,
delay cells ahead of each tap brought its group to the tiles' registers at SS,
and the existing tuning sized the tile pin drivers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile pins at SS
     - Top's registers, mean, SS and FF
     - Tile offsets after tuning, SS and FF
     - Setup and hold after the tree
   * - Stock builder (flow)
     - 228 to 233 ps
     - 445.8 ps
     - -8.3 to -3.2 ps, up to +7.6 ps
     - -7.5 ps (TNS -3.75 ns), -0.6 ps
   * - t1, no repeaters
     - 317 to 322 ps
     - 677 ps
     - not tuned
     - -120 ps
   * - t2, 70 um reach
     - 307 to 318 ps
     - 511 ps
     - +4.6 to +14.9 ps, +1.3 to +11.0 ps, before pads
     - -158 ps
   * - top1, 130 um reach, pads at the taps
     - 236 to 249 ps
     - 454.5 ps, 290.9 ps
     - -6.1 to +3.7 ps, +1.3 to +7.5 ps
     - -2.3 ps (TNS -0.06 ns), -2.7 ps
   * - d40, pads 40 um from the taps
     - 236 to 240 ps
     - 450.4 ps, 286.8 ps
     - -7.3 to -3.5 ps, +1.6 to +5.8 ps
     - -8.4 ps, -1.5 ps

At SS each trunk span of 98 um cost 50 to 57 ps, so the trunk did not reach
the tile pins sooner than the builder. Long unbuffered spans were slower
still (t1: 145 ps over 196 um). With the tiles at about 240 ps and their own
trees at 208 ps, the insertion stayed at about 450 ps at SS, against an aim of
about 320 ps.

The trunk gave the tiles and the top's registers most of one path, and before
any padding their offsets moved together (t3: +31 ps at SS, +20 ps at FF, in
the same ratio as the whole path). The delay cells then added twice as much at
SS as at FF (42.3 and 24.7 ps at SS, 30.0 and 13.8 ps at FF), where the paths
scale by 1.5, so the tiles came out early at SS and late at FF once more, by a
little less than with the builder. Pads placed 30 to 55 um from the taps, so
that part of their delay was wire, did not change that.

The balance also did not survive routing. Estimates before routing take the
layer's own width and RC:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk rule
     - Tile offsets, SS and FF: after the tree, global route, detailed route
   * - top2
     - twice the width and spacing
     - +7.3/+9.2, +9.2/+14.0, -17.3/-22.8 ps
   * - top3
     - twice the spacing
     - +10.1/+9.1, +11.9/+12.8, +19.5/+20.4 ps

Tuning the tile pin drivers and the pads again on the extracted wires in the
ECO was tried on top3. Every resized cell on the trunk's node nets removed
those nets' routes, and the run had not finished its first group after five
minutes, so it was stopped. Cells that can be tuned after routing need nets
of their own on both sides.

In top4 each tile driver therefore got a fixed feed buffer at the node, and
the ECO sized the taps and the drivers on the extracted routes before its
repairs. The tuning left the tiles 0.4 to 8.3 ps late at SS and 10.8 to 17.5
ps late at FF against the aims, because on extracted wires the top's branch
below the node (pads, tap, leaf tree and clock gate) grew by 1.66 from FF to SS
and the tiles' branch (feed, driver and the tile's own tree) by 1.60. Once the
round's 6,338 new or resized cells were routed, the worst offsets read +8.4
ps at SS and +14.7 ps at FF:

.. list-table::
   :header-rows: 1

   * - Run, ECO stage
     - Tile offsets, SS and FF
     - Setup at SS
     - Hold
   * - Builder (flow), after the ECO
     - -12.5 ps, +11.7 ps
     - -9.1 ps, TNS -1.24 ns
     - +3.0 ps
   * - top4, second ECO round
     - +8.4 ps, +14.7 ps
     - -12.2 ps, TNS -10.6 ns
     - +3.8 ps

Outcome
-------

The flow keeps the builder's trees at both levels, and the top's north inputs
stay in signoff/pending. The trials show that a shorter tree is not available
with LVT clock cells at SS (about 50 ps per 100 um of trunk, about 210 ps for
the tile), and that a trunk balanced before routing moved by 10 to 25 ps when
extracted. The wire-heavy and cell-heavy
shares were not matched. What would be tried next: delay on the top's branch
that grows from FF to SS as the tile's tree does (some wire, some cells),
tuned at both corners on extracted wires, with private nets around every
tuned cell, and the ECO's other repairs routed before the clock is tuned.

Not checked: no trial was taken through sign-off, and hold between tiles with
the trunk (where tiles 3 and 4 share only the root) was not measured on
extracted wires.
