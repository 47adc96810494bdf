First tile sign-off
===================

The routed tile (see Tile clock tree, routes and hand-off views) was judged
whole with::

   signoff run signoff/hvx_tile.toml -j 8 --out build/signoff/hvx_tile

The configuration names the synthesized netlist, the final DEF and the GDS.
Three entries were added to it for this run: the configuration words as a
static crossing into ``clk`` (a word is written only while the pipe is
drained), scan as inserted at layout with ``scan_en`` held at 0 and the scan
ports left out of the comparison, and the ``test=workload`` run as the
activity for power.

First run
---------

The first layout had no port buffers and kept 5 ps of hold in hand. The run
took 13 minutes and failed three checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Report
   * - structure
     - unread_input
     - 4 unread inputs: ``act_in[79]``, ``[159]``, ``[239]``, ``[319]``
   * - electrical
     - port_buffers
     - 24 ports meet logic with no buffer between, such as ``hv_in_valid``
       and ``ring_in_addr[0]`` to ``[4]``
   * - record
     - run
     - ``runs/signoff.csv`` has no row for ``hvx_tile``

The other 25 checks passed, among them routing (no router violation), drc (no
marker outside the rules that stock blocks break), lvs, equiv, rtl, gatesim,
clocks and slack. Setup was +25.0 ps at SS (``act_in[257]`` to its R0
register) and hold +4.7 ps at FF, on a scan link between two ``hdr_r3``
flops.

Fixes
-----

Bit 79 of each slot's action word is reserved and has no effect, as the
interface says, so the four inputs are listed under ``[[allow]]`` with that
reason.

The 24 ports drove decoders and AND gates straight: the ring frame inputs,
``hv_in_valid`` and both resets. Ports with hold buffers already had a buffer.
The tree stage now puts a BUFx4 at every port (see Port buffers in the route
record). The same buffers also cured the timing view's early output arcs.

A subset run (``--only slack,electrical,structure``) of that layout passed
all three, with hold +3.9 ps at FF from ``act_in[170]``. The router's own
timing had read +5.4 ps on that path. The two timers take different
registers as the mean clock arrival (``g_slot[1].u_xbar/ctrl_q[0]`` against
``g_slot[2].u_dec/a_lo[5]``), 1.5 ps apart at FF. The hold margin of the flow
was raised from 5 to 6.5 ps to cover that.

The ECO stage first read the parasitics of the first run for the second
layout. Nets of the same name then carried other wires, the ECO saw hold
fail by 18.8 ps and added 466 buffers, and setup ended at -0.3 ps. Applied
to the route under the layout that sign-off had judged, the parasitics also
missed the buffers of the previous ECO round. The ECO now reads sign-off's
parasitics only if that run judged the stage's last output and that output
came from the route that the stage starts from, and it then starts from that
output. Otherwise it times its own extraction of the route.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Failed checks
   * - First run, no port buffers, 5 ps hold margin
     - +25.0
     - +4.7
     - structure, electrical, record
   * - Port buffers, ``[[allow]]`` (subset)
     - +12.3
     - +3.9
     - none of the three run
   * - 6.5 ps hold margin (subset)
     - +7.2
     - +5.5
     - none of the two run

Second run
----------

The layout with port buffers and the 6.5 ps margin was judged whole with
``--record``, which wrote the tile's rows of ``runs/signoff.csv``. Every
check passed::

   SIGNOFF PASS hvx_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS (ps)
     - +25.0
     - +7.2 (``act_in[149]`` to ``u_in/act_r0[148]``)
   * - Hold slack, FF (ps)
     - +4.7
     - +5.5 (scan link ``hdr_r3[299]`` to ``hdr_r3[296]``)
   * - Output setup, SS (ps)
     - +83.7
     - +59.1 (``flag_out[7]``)
   * - Clock latency, SS (ps)
     - 210.6
     - 212.8
   * - Clock skew (ps)
     - 17.0
     - 17.9
   * - Port registers from the mean, SS (ps)
     - 5.9
     - 8.5 (limit 34)
   * - Clock slew at the registers, TT (ps)
     - 24.2
     - 24.0 (limit 60)
   * - Placed cells
     - 48,785
     - 49,311
   * - Cell area (um2)
     - 7,229
     - 7,304
   * - Utilization
     - 73.1%
     - 73.9%
   * - Wire length (um)
     - 359,781
     - 359,276
   * - Router violations
     - 0
     - 0
   * - Power, ``test=workload`` at TT (mW)
     - 61.7
     - 63.1
   * - Worst drop (VDD)
     - 0.37% (2.56 mV)
     - 0.36% (2.53 mV, limit 0.6%)

Setup now binds on the north inputs, whose port buffer and hold buffers take
the room that the port budget of 482 ps leaves (see the route record).

Third run
---------

``make`` then ran the ECO with the second run's parasitics, from the layout
that run had judged. The router's timer read +2.9 ps setup and +5.6 ps hold
there, and the ECO added 4 hold buffers. The whole run on that layout passed
again, with hold +6.0 ps at FF (``act_in[196]`` to its R0 register), 49,315
placed cells and the other figures as in the second run. It was also run with ``--record``, so
``runs/signoff.csv`` holds its figures. A further ``make`` with the third run's
parasitics changed no cell, and the final DEF stayed the same file, so the
ECO has converged.

A clean build from synthesis without sign-off's parasitics gave the second
run's DEF again, byte for byte, so the layout repeats at the fixed thread
counts. The final database in the build is the third run's.

Not checked
-----------

* The DRC deck ran on 36 of the die's 108 windows.
* The crossing of the configuration words is taken on its reason alone, as
  sign-off prints.
* Hold at the top's flat timing was not run here. The tile keeps 6.0 ps at
  sign-off for it.
* Mutants leave two control survivors (``g_slot[3].u_res.load`` and
  ``g_slot[1].u_alu.slot_en`` stuck at 1). The check passes at 90%.
