Tile clock tree, routes and hand-off views
==========================================

The tile was taken from its placement to a routed database, GDS and views for
the top with ``make tile-final tile-gds tile-views tile-route-picture``. The
netlist is synthesis's of the RTL after the subtract control was registered
once per operand byte (38,734 cells, 7,657 flops). The stages after placement
run on 8 threads whatever ``THREADS`` says, because the repairs and the router
give other results on other thread counts. Setup is repaired at SS and hold at
SS and FF, in sessions that load both corners, with 6.5 ps of hold in hand
(see First tile sign-off for the 1.5 ps over 5). Each stage reads
``constraints/hvx_tile_func.sdc`` with the tree built, so the port budgets
count from the registers' mean clock arrival.

Clock tree
----------

``clk`` and ``ring_clk`` are built from their pins at the middle of the south
edge with LVT buffers (BUFx4 to BUFx24), a skew limit of 20 ps and clock wires
priced on M5. Every one of the 60 clock gates drives a tree of its own, and
the stage stops if a gate drives anything but a buffer. That check stopped on
the placed database, where ``g_slot[0].u_alu/u_cg/u_icg`` drives its flops
straight, and passed on the tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency at SS (ps)
     - Skew (ps)
     - Largest slew at a register, SS (ps)
   * - ``clk``
     - 6,588
     - 212.0 to 224.8
     - 12.8
     - 32.5
   * - ``ring_clk``
     - 1,069
     - 154.3 to 162.0
     - 7.6
     - 21.8

The tree has 636 buffers. The gates sit one or two levels below the root, so
the tree builder reports them up to 143 ps (``clk``) and 96 ps (``ring_clk``)
ahead of their last registers, which the enables' setup checks pay for.

Hold after the tree
~~~~~~~~~~~~~~~~~~~

Without port buffers, hold failed by 50 ps at SS and 35 ps at FF before
repair. A port's hold budget is 0 ps from the mean clock arrival, and the
derates open a gap between the reference register, timed early, and the
capturing register, timed late::

   u_wctl/lane_win_q[0]$_SDFF_PP0_/CLK (reference)   204.2 (early)
   hv_in_data[100] (in)                               208.4
   u_in/hv_r0[100]$_DFF_P_/CLK                        242.6 (late)
   clock uncertainty 8.0, library hold time 5.3
   slack (VIOLATED)                                   -47.4

Every input therefore needs about 50 ps of delay at SS and 35 ps at FF. The
scan links and the header delay line (``hdr_r1`` to ``hdr_r5``, each stage
behind a gate of its own) fail the same way inside the tile, because CRPR
credits only the path above the gates. With the port buffers, hold failed by
22.6 ps on 3,383 endpoints under the 6.5 ps margin, and repair added 5,754
hold buffers in the tree stage and 6,270 in all. About 2,800 sit on port
paths and the rest on scan links and the delay line. Utilization went from
66% to 73%.

Moving each gate to the middle of its registers before the tree was tried on
the first netlist and dropped. Latency stayed at 224 to 234 ps, because the
tree builder balances the gated branches against the others, and hold repair
took 7,465 buffers against 6,775 without the move.

Port buffers
~~~~~~~~~~~~

Every port except the clocks and the case-analysis inputs now gets a BUFx4 at
its pin in the tree stage (934 inputs, 647 outputs). It is there for two
reasons, given in First tile sign-off: 24 inputs met logic without a buffer,
and the timing view missed the wire of long port nets. BUFx2 was tried first:
repair does not resize port buffers, and a BUFx2 at an ``act_in`` pin drove
15 fF to its register. Setup after the tree fell from +21.7 ps without port
buffers to +4.1 ps. With BUFx4 at every port it is +18.8 ps.

Global route
------------

Signals route on M2 to M6 and clocks on M4 to M6. The congestion map of the
first route, at the platform's 0.25 on every layer, showed overflow on M3 and
M4 alone, in the configuration words and the slot predecode along the south
edge (x 28 to 40 um, y 0 to 15 um). There the 32 gated roots of the
configuration words sit within 10 x 6 um, because every word spans the whole
width of the band. M5 and M6 ran at half their tracks, and the router closed
that route without a violation.

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Overflow, first route (tracks)
     - After repair (tracks)
     - Usage
   * - 0.25 on M2 to M6
     - 34
     - 25
     - 53%
   * - 0.25 on M2, 0.15 on M3 to M6
     - 1 (one M3 edge in the crossbar)
     - 1
     - 48%
   * - 0.25 on M2, 0.10 on M3, 0.15 on M4 to M6
     - 0
     - 0
     - 47%

The rows were routed on the first tree, before the port buffers. The last
row is in ``flow/hvx_tile.cfg.tcl``, and on the final tree it again left no
overflow (47% of the tracks). The router's own estimate still
finds about 12% of the die over what detailed routing can fill, against 5% at
0.25, so lower adjustments would mostly move that figure. Timing on the global
routes was +9.5 ps setup and +3.6 ps hold before repair, and +7.9 and +6.5 ps
after it (557 more hold buffers).

Detailed route, ECO and fill
----------------------------

The router started from 13,891 violations and ended with none after its first
pass, in 14 s. ``check_antennas`` found nothing, as the kit has no antenna
rules. Fill uses the plain LVT and SLVT fillers and keeps the taps.

The ECO stage then times the route. Where a sign-off run judged the stage's
last output, made from the same route, it starts from that output with
sign-off's parasitics; otherwise it starts from the route and extracts the
wires itself. It repairs only failing paths, moves only new or resized cells
and routes again only the nets that touch them. The figures below are from the
ECO's first round, on its own extraction. A second round on sign-off's
parasitics added 4 hold buffers (see First tile sign-off).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS (ps)
     - Router violations
     - Cells changed
   * - Clock tree (estimated wires)
     - +18.8
     - +6.5
     -
     -
   * - Global route
     - +7.9
     - +6.5
     -
     -
   * - Detailed route (own extraction)
     - -1.7 (TNS -3.3)
     - +4.9
     - 0
     -
   * - ECO
     - +1.3
     - +6.6
     - 0
     - 9 (7 hold buffers)

The worst setup path is a north input through its port buffer and hold
buffers to its R0 register. It has one window for both checks::

   g_slot[1].u_xbar/ctrl_q[0]$_DFF_P_/CLK (reference)  234.8
   act_in[149] (in)                          482.0     721.2
   hold11672/Y (BUFx2)                        23.4     744.6
   input3569/Y (BUFx4)                        29.5     774.1
   hold8186/Y (BUFx4)                         30.5     804.6
   hold8187/Y (BUFx4)                         30.6     835.2
   u_in/act_r0[148]$_DFF_P_/CLK                        873.0 - 680
   uncertainty 20.0, library setup time 16.5
   slack (MET)                                           1.3

The hold buffers that FF needs cost about 2.6 times their FF delay at SS, so
each picosecond of hold margin costs about two of setup on these inputs. No
path shows an RTL problem.

GDS and picture
---------------

``flow/tile/gds.py`` merges the kit's LVT and SLVT cell GDS under the routed
DEF with the platform's layer map, each cell as an instance, and gives KLayout
the LEFs by full path. It stops if a cell is not the kit's own layout. That
check stopped with 24 SLVT cells when only the LVT GDS was given. The picture
is ``build/hvx_tile/pictures/hvx_tile_route.png`` (185 kB, 360 pixels wide).

Views for the top
-----------------

``make tile-views`` writes these into ``build/hvx_tile/views/``, one
session a corner, from the final database:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hvx_tile.lef``
     - Abstract with every used layer blocked over the tile, and the M6
       supply pins
   * - ``hvx_tile_SS.lib``, ``hvx_tile_TT.lib``, ``hvx_tile_FF.lib``
     - Timing views, from the SDC without ``set_driving_cell``
   * - ``hvx_tile_SS.spef``, ``hvx_tile_TT.spef``, ``hvx_tile_FF.spef``
     - Extracted wires (the kit has one set of RC rules, so they agree)
   * - ``hvx_tile.v``
     - Routed netlist without fillers

The script stops if ``write_sdc`` still shows a ``set_driving_cell``. It
stopped with 957 lines on a copy without ``without_drivers``.

The router's timing model was held against its own timing of the same paths,
derates off, at 2 fF and an ideal clock edge. Before the output buffers, 220
of 1,294 output arcs at SS came out early by 2 to 60 ps (``scan_out[5]``
308.1 ps against 367.6 ps), all on long port nets, so the model leaves out a
port net's wire. With a buffer at every output none differs by over 2 ps. The
late ``flag_out`` arcs that the top saw on a stand-in tile did not appear.

Not checked
-----------

* The input constraint arcs of the views were not held against the tile's
  timing.
* The SPEF names were not read by openroad from the DEF: a trial warned on
  instance names under ``g_slot[3]``. Sign-off's own SPEF has the same names
  and its timer reads them.
* Each run's figures change a little with the netlist. The header comments of
  the RTL changed during this work, which made the flow run again from
  synthesis with the same cell count.
