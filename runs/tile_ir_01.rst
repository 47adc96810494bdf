Tile IR estimate at the virus activity
======================================

The placed tile's grid was analyzed with ``make tile-ir``, which runs
``analyze_power_grid`` on both nets at TT (0.70 V) in a session that also
builds a clock tree, so that the clock current spreads over its buffers. The
tree is not saved. Each net is fed at its M6 pins, at points 1 um apart along
every pin, as the top will hold them.

Activity
--------

The virus is taken as every flop output and every input toggling once in
each ``clk`` cycle (activity 1.0 on the flops' QN pins and on the inputs).
The logic between them takes the activity that the timer propagates from
there. Glitches are not counted.

At that activity the tile draws 121 mW, 12.2 W/mm2 of core, about twice the
5 to 6 W/mm2 of the plan. Flops take 38 mW (about 3.4 fJ each a cycle, close
to the plan). The difference lies in the logic, 69 mW, mostly the crossbar
and the merge, whose wide AND-OR cells switch often when every input
switches.

Grid pitch
----------

The first grid, with M5 straps 2.16 um apart and M6 straps 5.4 um apart
(pitch of one net), dropped 4.63 mV on VDD, 0.66% of the supply, over the
0.6% share of the tile. The worst drops sat on clusters of large repair
buffers in the crossbar. Pitches were compared on that placement and on the
final one, and routed globally on the final one:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - Worst VDD drop, first placement (mV)
     - Worst VDD drop, final placement (mV)
     - Global route overflow (tracks)
   * - 2.16
     - 5.4
     - 4.63
     - 3.71
     - 51
   * - 1.62
     - 5.4
     - 3.45
     - 2.96
     - 1,122
   * - 2.16
     - 2.7
     - 3.67
     - 3.44
     - 45
   * - 1.62
     - 2.7
     - 2.70
     - 2.75
     - 1,271

Closer M6 straps cost the router nothing, so ``flow/tile/pdn.tcl`` now has
M6 straps 2.7 um apart. M5 straps stay 2.16 um apart.

Result
------

After the flow was run again with the new grid::

   power 121.0 mW over 0.00993 mm2 of core, 12.19 W/mm2 at TT
   VDD worst drop 3.44 mV, 0.49% of 0.70 V
   VSS worst drop 3.15 mV, 0.45% of 0.70 V

Both nets stay within the tile's 0.6% at twice the planned power density. At
6 W/mm2 the same grid would drop about 0.25%. The worst drop moves by up to
1 mV from one placement to the next, with the clusters of large buffers.

Not checked
-----------

* The activity is an assumption, not the testbench's virus. Sign-off
  measures IR at the power of its workload, and the top's share was set from
  5 to 6 W/mm2. If the testbench's virus comes near 12 W/mm2, the top's
  1.8% share no longer holds.
* The resistances are those of the platform's ``setRC.tcl``. Sign-off takes
  the kit's own.
* The clock tree of this session is a first one, and the placement has no
  hold buffers yet.
