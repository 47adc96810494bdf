Tile sign-off with the north window
===================================

The tile was rebuilt from synthesis with the ``act_in`` window of -8 to
498 ps (run record North inputs after the first full pass) at commit 0448b83,
and signed off whole with ``signoff run signoff/hvx_tile.toml -j 6 --record``
once the benches of commit 2740334 were in. The run gave SIGNOFF PASS on all
27 checks that apply::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hvx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First tile sign-off
     - This run
   * - Setup slack at SS
     - +7.2 ps (``act_in`` at 482 ps)
     - +1.6 ps (``act_in`` at 498 ps)
   * - Hold slack at FF
     - +6.0 ps (``act_in`` at 0 ps)
     - +2.0 ps (``act_in`` at -8 ps)
   * - Clock insertion, skew at the registers
     - not recorded
     - 215 ps, 18.7 ps
   * - Power at virus load, static IR drop
     - 63.1 mW, 0.36%
     - 63.6 mW, 0.40%
   * - Synthesized cells, placed cells, utilization
     - 38,734, 7,304 um2 of cells
     - 38,708, 49,388 placed, 74.1%

The worst setup and hold endpoints are both ``act_r0`` registers, so the
north chains use the window to within 2 ps at each edge. An earlier whole
run of the same layout, with the benches then being written, also passed;
its record in ``runs/signoff.csv`` was replaced by this one.
