Tile placement from the first netlist
=====================================

The first synthesized tile (38,693 cells, 7,645 flops, 5,595 um2, RTL of
commit b11c3ae) was taken through the layout flow to a legal placement with
``make tile-place tile-ir tile-picture TILE_SYNTH=no``, which reads
synthesis's netlist as it stands. Timing is at SS with
``constraints/hvx_tile_func.sdc``, so 5% OCV and 20 ps of setup uncertainty
are in every figure. Clocks are ideal, because the tree comes in the next
stage.

Floorplan and scan
------------------

The scan netlist's cell area (6,153 um2, each flop at its SDFH size) sizes
the core at 62%, 85.698 x 115.830 um in 429 rows, and the tile at 87.750 x
117.990 um. 1,720 taps and end caps stand 40 um apart in each row. All 7,645
flops were swapped for SDFHx1 to SDFHx4, and the 60 clock gates were left as
they are. The stitch gave eight ``clk`` chains of 822 flops and two
``ring_clk`` chains of 534 and 535.

``make tile-check-floorplan`` passed all 29 targets. A few of its lines::

   ok   floorplan utilization 62.0% (6153 of 9926 um2, target 62 +- 2)
   ok   hv_in_data[i] and hv_out_data[i] at the same y
   ok   chain 0: 822 flops on clk, x 2.8 to 84.7 um
   ok   farthest cell 20.0 um from a tap in its row (limit 30), 0 beyond

The check was seen to fail on two bad copies of the placed DEF: one with
``hv_in_data[5]`` moved to the east edge (3 misses: side, same y, byte order)
and one with the link from ``scan_in[3]`` cut (3 misses: chain 3 open, 822
flops in no chain, unequal ``clk`` chains). Both exited with 1.

Placement
---------

The placer put the stage columns in order from the pins and timing alone.
Median x of each unit's cells: input registers 4 um, crossbar 32 um,
alignment 48 um, write control 68 um, merge and output registers 78 um. The
configuration words and ring stop lie along the south edge (y 3 to 19 um)
under the crossbar. The ALUs sit in a band along the north edge above the
crossbar, near the action word registers, rather than in a column of their
own.

A trial with regions for the ring, an ALU column and the merge lost 26 ps and
crowded the routes, so the regions stay off. Both rows come from a global
route of the placement (adjustment 0.25, M2 to M6).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Global route overflow
     - Usage
   * - No regions
     - +65.4
     - 0
     - 6,510
     - 49 tracks on 49 gcell edges
     - 53%
   * - Ring, ALU and merge regions
     - +39.0
     - 0
     - 6,482
     - 6,598 tracks on 5,975 gcell edges
     - 64%

The worst ``clk`` path is the input from ``act_in[277]`` to its R0 register
(+65.4 ps), whose pin wire is long because the register was drawn towards
its loads. The worst path between registers runs through the slot 1 ALU,
from a select register through the adder::

   g_slot[1].u_xbar/ctrl_q[11]$_DFF_P_/QN   59.3   59.3
   rebuffer3360/Y (BUFx6f)                  44.8  104.1
   ...
   g_slot[1].u_alu/_1547_/CON (FAx1)        38.2  498.5
   g_slot[1].u_alu/ovf_q$_DFF_P_/D                 566.6
   slack (MET)                                      69.5

No path shows an RTL problem. ``report_clock_min_period`` gives 611 ps for
``clk``. Repair left 65 SLVT cells of 40,902.

Changes from the first run
--------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - Worst IR drop
   * - First run, M6 straps 5.4 um apart
     - +66.6
     - 0.66% (VDD)
   * - M6 straps 2.7 um apart (see Tile IR estimate at the virus activity)
     - +60.6
     - 0.51% (VDD)
   * - Scan flops barred from SLVT, routes estimated by a global route,
       scan_en repaired with its case analysis lifted
     - +65.4
     - 0.49% (VDD)

Repair had swapped some scan flops to SLVT. They now stay LVT like the flops
of synthesis. WNS moves by a few picoseconds between these runs, as each one
places anew.

Not checked
-----------

* Hold reads -6.3 ps at ports and on scan links (``u_in/hv_r0[0]`` SI), by
  ideal clocks. Hold is repaired after the clock tree.
* Routing, DRC and the grid's vias against the deck wait for the routed
  stage.
* The ALUs' band along the north edge is accepted on timing and routes
  alone.
* The R0 registers of ``act_in`` are not held at the north edge. Their input
  paths meet with 65 ps to spare, but the top's hold on them depends on the
  tree.
