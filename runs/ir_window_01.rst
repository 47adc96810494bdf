Power window of the virus workload
==================================

Sign-off took the virus power as the average of the whole workload run. The
tile bench writes the configuration words before its 4,000 vectors and drains
the pipe after them, and the top bench also runs the power-up and the ring's
configuration first, so vectors flowed for 87% of the tile's run and 47% of
the top's. The IR drop, which scales with the current, was judged at that
diluted power.

Both benches' workload tests now print two figures, and the common sign-off
configurations of both levels name them in ``[power] from_ns`` and ``to_ns``
(commit ea067b4):

* ``virus_from_ns``, the time the first vector leaves, when every stage holds
  a virus vector
* ``virus_to_ns``, the time the last vector enters

The patches of releases 1.3 and 1.4 were rewritten to apply to the new
benches without offset or fuzz, so every release's bench prints them. The
sign-off power item names the window in its notes::

   note: activity is counted from 395.76 to 3110.32 ns of the run's 3138.6
   note: activity is counted from 3002.2 to 5680.72 ns of the run's 5768.1

The window is 2,714.6 ns of the tile's run (3,992 cycles) and 2,678.5 ns of
the top's (3,939 cycles). Inside it ``hv_in_valid`` is high in every cycle,
and the flop outputs toggle 0.62 times a cycle in the tile and 0.70 at the
top. Over the whole runs of release 1.2's layouts they toggled 0.54 and 0.34
times (run record IR drop at the virus load).

Results
-------

The figures after the change come from the sign-off runs of ``make signoff``
of ea067b4 and the runs that followed it (below). The figures before are
those of the run records Release 1.2, 1.3 and 1.4, on the same layouts.
Release 1.2's tile VSS drop before is taken from its sum at 1.25 times
(1.22% / 1.25 - 0.61%). Drops are of VDD at TT (0.70 V).

.. list-table:: Virus power and worst static drop, whole run and window
   :header-rows: 1

   * - Configuration
     - Power before
     - Power after
     - VDD drop before, after
     - VSS drop before, after
     - Share
   * - ``hvx_tile``
     - 63.43 mW
     - 71.71 mW
     - 0.39%, 0.449%
     - 0.37%, 0.420%
     - 0.6%
   * - ``hvx_tile-eco``
     - 64.85 mW
     - 73.34 mW
     - 0.39%, 0.454%
     - 0.37%, 0.428%
     - 0.6%
   * - ``hvx_tile-spare``
     - 64.86 mW
     - 73.35 mW
     - 0.39%, 0.454%
     - 0.37%, 0.428%
     - 0.6%
   * - ``hvx_tile-metal``
     - 64.84 mW
     - 73.33 mW
     - 0.39%, 0.454%
     - 0.37%, 0.428%
     - 0.6%
   * - ``bolson_hvx``
     - 521.60 mW
     - 597.01 mW
     - 1.41%, 1.595%
     - 0.61%, 0.988%
     - 1.8%
   * - ``bolson_hvx-eco``
     - 532.94 mW
     - 610.07 mW
     - 1.44%, 1.631%
     - 0.61%, 0.989%
     - 1.8%
   * - ``bolson_hvx-spare``
     - 533.01 mW
     - 610.15 mW
     - 1.44%, 1.632%
     - 0.61%, 0.989%
     - 1.8%
   * - ``bolson_hvx-metal``
     - 532.90 mW
     - 610.00 mW
     - 1.44%, 1.631%
     - 0.61%, 0.989%
     - 1.8%

The power rose by 13% in the tile and 14% at the top. The top's VSS drop rose
most (0.61% to 0.99%), at a leaf clock buffer of the ingress in the west bay,
because the top's own cells draw 23.34 mW in the window against 17.35 mW over
the whole run. Every level stays within its share, so no layout changed.

``make metal-ir-rails`` adds the two levels' worst points::

   ir_rails: both levels VDD: 2.085%, 2.607% at 1.25 times the virus power, limit 3%, margin +0.393%
   ir_rails: both levels VSS: 1.417%, 1.771% at 1.25 times the virus power, limit 3%, margin +1.229%
   ir_rails: PASS: both levels within 3% at 1.25 times the virus power

It gave VDD 2.30% and VSS 1.23% at 1.25 times the whole-run power.
``make spare-ir-rails`` and release 1.3's ``ir-rails`` give the same sums to
0.001%, and ``make ir-rails`` on release 1.2 gives VDD 2.556% and VSS 1.760%
(2.25% and 1.22% before).

Hot spots
---------

``make metal-ir-virus`` draws the maps of the metal layouts from their
sign-off runs and finds the hot spots as the specification defines them
(IR drop). The tile has none. Its hottest square averages 1.27 mV, 30% of its
share. The top has eight on VDD, one on each tile's outline, and none on VSS::

   bolson_hvx: threshold 10.08 mV; 90 leaf clock buffers, 0.083 per 100 um2 of die
     VDD: 8 hot spots; hottest square 11.42 mV (91% of the share) at 346, 77 to 356, 87, over u_tile3

The top's analysis draws each tile's current at one node in the middle of the
tile's M6 pins, and the map gives the whole outline the drop at that node,
10.92 mV (``u_tile7``) to 11.42 mV (``u_tile3``), against the 10.08 mV (80%
of the share) that makes a hot spot. The top's own cells drop 7.11 mV at
most. These hot spots are not cleared (see Not checked).

.. figure:: pictures/metal_ir_bolson_hvx_VDD.png

   Top, VDD, at 610.0 mW (``make metal-ir-virus``)

.. figure:: pictures/metal_ir_hvx_tile_VDD.png

   Tile, VDD, at 73.33 mW (``make metal-ir-virus``)

Runs
----

``make signoff`` of ea067b4 started on an empty build folder. It built every
release and passed 62 of its 70 steps, with every layout unchanged after
sign-off began. Three of its runs failed:

* ``hvx_tile`` and ``hvx_tile-eco`` failed only the record check, since their
  recorded power had moved with the window. ``make signoff`` records only
  release 1.4's runs. The new power and bench figures of releases 1.2 and 1.3
  (both levels) were recorded with ``--only bench,power --record``. The
  whole runs of release 1.2 were then made by the same script with only
  those steps selected, and those of release 1.3 from the shell::

     FAIL  record       15 of 17 items passed, 0 s
             fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_virus_from_ns, bench_virus_to_ns
             fail power_mw: 71.708, recorded as 63.431 (within 1.27)

* ``bolson_hvx-spare`` was killed by the kernel's out-of-memory killer
  53 minutes in, after its gatesim item had passed, when the second lane
  started beside it brought five runs onto the machine. The script logged
  ``spare-top-signoff FAIL 53m09s (no verdict)``, and the kernel::

     Out of memory: Killed process 29534 (python3) total-vm:14447348kB, anon-rss:10391112kB

  It was run again alone.

.. list-table:: Sign-off runs with the window
   :header-rows: 1

   * - Run
     - Verdict
   * - ``hvx_tile-spare``, ``hvx_tile-metal`` (in ``make signoff``)
     - SIGNOFF PASS, 28 checks each, recorded
   * - ``bolson_hvx-metal`` (in ``make signoff``)
     - SIGNOFF PASS, 30 checks, recorded, 66 minutes
   * - ``hvx_tile``, ``hvx_tile-eco`` (again, after the record)
     - SIGNOFF PASS, 28 and 29 checks
   * - ``bolson_hvx``, ``bolson_hvx-eco``
     - SIGNOFF PASS, 30 and 31 checks
   * - ``bolson_hvx-spare`` (again, alone)
     - SIGNOFF PASS, 30 checks, recorded

Not checked
-----------

* The top's eight hot spots are not cleared. Every share and the 3% limit at
  1.25 times the power hold, so no layout run was made. Straps over the tiles
  would lower the top's drop at the tiles' nodes, which the analysis does not
  place where the tiles' cells draw their current.
* The tiles' current at the top is the tile bench's window, not the top's
  virus traffic inside the tiles.
* Glitch power is left out, as sign-off notes.
* The window starts when every stage holds a virus vector, so the pipe's
  filling (6 cycles in the tile and 60 at the top) is left out with the
  configuration and the drain.
