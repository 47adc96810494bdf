Full sign-off run from a clean checkout
=======================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=8`` ran on a fresh clone of
commit cdb075d, with an empty build folder, on 15 cores. It built both levels
from synthesis to GDS, ECOs included, ran the whole sign-off of ``hvx_tile``
and of ``bolson_hvx``, then the project's checks. It took 53 minutes and
failed on two steps, which are the two rows of signoff/pending::

    signoff_run: tile-final         PASS    2m00s
    signoff_run: top-final          PASS    3m57s
    signoff_run: tile-signoff       PASS   14m33s  (SIGNOFF PASS hvx_tile: 27 passed; not applicable:
                                                   frozen, macros, antenna, rebuilt, levels, faults, record)
    signoff_run: top-signoff        FAIL   29m39s  (SIGNOFF OPEN bolson_hvx (not signed off): 28 passed;
                                                   open: slack; not applicable: frozen, antenna, rebuilt,
                                                   faults, record)
    signoff_run: scan-sim           PASS    0m05s
    signoff_run: xcheck             PASS    0m00s
    signoff_run: flat-timing        FAIL    0m48s
    signoff_run: port-skew          PASS    0m25s
    signoff_run: vt-share           PASS    0m02s
    signoff_run: ir-report          PASS    0m00s
    signoff_run: check-floorplan    PASS    0m07s
    signoff_run: equiv              PASS    0m29s
    signoff_run: layouts-unchanged  PASS    0m01s
    signoff_run: FAIL, 2 of 18 steps failed (top-signoff flat-timing) in 0h53m

The build steps not shown (tile GDS, views and placed IR, top GDS and placed
IR) passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hvx_tile``
     - ``bolson_hvx``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 28 checks pass, slack open
   * - Setup at SS, functional mode
     - +1.6 ps
     - -9.1 ps on ``act_t7[271]``, 357 of 12,689 endpoints, TNS -1.06 ns
   * - Hold
     - +2.0 ps
     - +1.3 ps
   * - Power at the virus load, TT
     - 63.6 mW
     - 526.5 mW (the tiles at their own run's power)
   * - IR drop at the virus power, worst rail
     - 0.40% (limit 0.6%)
     - 1.71% (limit 1.8%)
   * - Synthesized cells
     - 38,708
     - 5,817 of the top's own
   * - Die area
     - 10,354 um2 (goal at most 10,400)
     - 109,042 um2 (goal at most 109,500)
   * - Vectors
     - 1 a cycle, 1.47 billion a second
     - 1 a cycle, 1.47 billion a second

Sign-off's slack check on the top, as it reported the open row::

    OPEN  slack        35 of 36 items passed, 306 s
            fail setup/func/SS: -0.009138 ns (at least 0), act_t7[271] to u_tile7/act_in[271];
            357 of 12689 endpoints miss, by 1.064 ns in all

Flat timing of the routed hierarchy missed the same input, counted from the
same reference as sign-off (run record North flag outputs in flat timing and
sign-off)::

    flat: miss: north act in setup at SS: -11.06 ps, limit 0 ps
    flat: FAIL in mode func, clocks propagated, 2 misses, 23 s
    flat: PASS in mode shift, clocks propagated, limit 0 ps, 25 s

Port-register skew passed with every tile within 20 ps of the top's
registers, scan shift passed through the 10 chains of the tile and the 13 of
the top, and the routed netlists of both levels were proved equal to the RTL.

Both sign-off runs were recorded (``--record``). Their figures are the same as
those of the runs recorded before at commits 0448b83 (tile) and 83a1806 (top),
so runs/signoff.csv did not change. Sign-off's IR results of this run, read by
``scripts/ir_virus.py report`` into a report and maps, gave the same figures as
the run record IR drop at the virus load: 0.40% and 1.71% on VDD, 2.64% for
both levels at 1.25 times the virus power against 3%, and the top's VDD hot
spot over every tile.

Notes
-----

* A rebuild after a sign-off run does not give this layout. The tile's ECO
  reads the parasitics that the tile's sign-off leaves in build/signoff, so a
  later ``make`` reruns it on them and writes another tile, and the tile views
  and the top follow. This was seen in a copy of an earlier clean build, where
  a top stage started after the tile's sign-off reran the tile's ECO in 28 s;
  the tile it wrote was not compared with this one. ``make signoff`` builds
  everything before either sign-off run, and its last step showed that no
  layout changed after the hashes were taken.
* The top's sign-off finds each tile's power in the tile's own sign-off run
  under build/signoff. ``make signoff`` runs the tile first, so the top's
  power and IR count the tiles.
