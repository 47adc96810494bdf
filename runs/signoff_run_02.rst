Full sign-off run with the new top grid
=======================================

The top's M8 straps were laid two VDD to each VSS (run record IR drop at the
virus load), and ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=8`` ran again on
a fresh clone of commit b1f0ce1 with an empty build folder. It took 49
minutes, and the same two steps as in the run of commit cdb075d failed, on the
two rows of signoff/pending::

    signoff_run: tile-signoff       PASS   13m04s  (SIGNOFF PASS hvx_tile: 27 passed; not applicable:
                                                   frozen, macros, antenna, rebuilt, levels, faults, record)
    signoff_run: top-signoff        FAIL   27m47s  (SIGNOFF OPEN bolson_hvx (not signed off): 28 passed;
                                                   open: slack; not applicable: frozen, antenna, rebuilt,
                                                   faults, record)
    signoff_run: flat-timing        FAIL    0m53s
    signoff_run: FAIL, 2 of 18 steps failed (top-signoff flat-timing) in 0h49m

Every other step passed: the build of both levels to GDS, scan shift,
four-state reset, port-register skew, SLVT share, IR per rail, floorplan
checks, equivalence, and the check that no layout changed after the sign-off
runs began.

Timing, power and every recorded figure of both levels came out as in the run
of commit cdb075d (setup at SS +1.6 ps in the tile and -9.1 ps on 357
``act_t*`` inputs at the top, hold +2.0 and +1.3 ps, 63.6 and 526.5 mW), so
runs/signoff.csv did not change. The grid changed the top's static drop, which
sign-off's IR results of this run give as follows (read by
``scripts/ir_virus.py report``, maps in runs/pictures)::

      level      rail       mV       %  share %  x1.25 %     x um    y um  instance, place
      hvx_tile   VDD      2.81   0.401     0.60    0.501    17.33   62.37  rebuffer3118
      hvx_tile   VSS      2.60   0.371     0.60    0.464    17.23   62.64  rebuffer1214
      bolson_hvx VDD      9.92   1.417     1.80    1.771   361.50   69.48  u_tile3
      bolson_hvx VSS      5.15   0.735     1.80    0.919    13.82   36.18  clkbuf_leaf_11_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of cdb075d
     - Run of b1f0ce1
   * - Top VDD drop
     - 1.708%
     - 1.417%
   * - Top VSS drop
     - 0.580%
     - 0.735%
   * - Both levels at 1.25 times the virus power, VDD
     - 2.64% of 3%
     - 2.27% of 3%
   * - Hot spots
     - 8, the top's VDD over each tile
     - none (hottest square 9.92 mV, 79% of the share)

Flat timing again missed the north inputs by 11.06 ps at SS and passed shift
mode, and the committed pin orders matched the routed layouts.
