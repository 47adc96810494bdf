Top scan chains
===============

``make top-scan`` swaps the top's own flops for scan flops after the power
grid (``flow/top/scan_swap.tcl``), stitches them by location after a first
placement (``flow/top/scan_stitch.tcl``) and checks every chain of the result
(``flow/top/check_scan.tcl``). Placement waits for the check. ``make scan``
runs this and the tile's scan stages.

Swap and stitch
---------------

All 2,531 flops of the top were swapped for SDFHx1, and each of the 36 clock
gates already had ``scan_en`` as its test enable. The first placement keeps
each unit in its area, as the placement stage does, so the flops stay near
the places that set the chains' order.

The ``clk`` flops are split at their median x into chains 10 and 11, and the
``ring_clk`` flops form chain 12. Each chain runs west to east through 4 um
columns that it climbs and descends in turn. The stages of every
synchronizer go into the chain together, first stage first, so that no chain
ends on a first stage: the two ``hvx_reset_sync`` instances (three stages)
and the three ``hvx_sync`` instances (two stages) were found by their flops'
names.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Span in x (um)
     - Last flop
   * - 10
     - ``clk``
     - 1,237
     - 2.1 to 113.4
     - ``u_drain_ctrl/in_flight[0]``
   * - 11
     - ``clk``
     - 1,237
     - 114.0 to 816.6
     - ``u_egress/g_group[8].out_group[63]``
   * - 12
     - ``ring_clk``
     - 57
     - 362.8 to 412.2
     - ``u_ring_master/data[23]``

Chain 10 holds the ingress and the west end of the south strip. Chain 11
crosses the south strip to the egress in the east bay, so its longest hop is
about 600 um. Chain 12 begins with the acknowledge synchronizer.

Check
-----

The check follows each chain through buffers and inverters. Chains 0 to 9
must run from ``scan_in[i]`` through chain i of ``u_tile0`` to ``u_tile7``
to ``scan_out[i]`` and reach nothing else on the way. Chains 10 to 12 must
pass flops of their own clock only, meet each flop once, reach their
``scan_out`` and not end on a synchronizer's first stage, and every scan flop
of the top must be in one of them. It passed on the stitched database and on
the final one::

   check_scan: PASS, 10 chains through 8 tiles and 2 of the top's own, 2531 flops, 5 synchronizers

It was seen to fail, with exit code 1, on two bad copies of the final
database. In one, ``u_tile4/scan_in[5]`` was moved onto tile 3's chain 4
output::

   check_scan: FAIL chain 4: u_tile3/scan_out[4] reaches {{u_tile4/scan_in[4]} {u_tile4/scan_in[5]}}, not u_tile4/scan_in[4]
   check_scan: FAIL chain 5: u_tile3/scan_out[5] reaches {}, not u_tile4/scan_in[5]

In the other, chain 12 was cut after the first stage of the acknowledge
synchronizer, which then drove ``scan_out[12]``::

   check_scan: FAIL chain 12: ends on the synchronizer's first stage u_ring_master/u_ack_sync/meta$_DFF_P_
   check_scan: FAIL 56 scan flops in no chain, such as u_ring_master/data\[0\]$_DFFE_PP_

Not checked
-----------

* No shift was simulated here. The stitch report has the format that the
  scan simulation of the checks reads, with chains 10 to 12 only.
* The ``scan_out`` buffers that the stitch adds are removed again by the
  repairs, which leave the ports' own buffers in their place.
* Lockup latches are not needed, since no chain changes clock, and none was
  added.
