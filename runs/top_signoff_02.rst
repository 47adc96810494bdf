Top sign-off after the north-input rework
=========================================

The top was rebuilt on the tile views of the tile's second sign-off (Tile
sign-off with the north window), with its ECO sizing the north port buffers
for hold first, at commit 83a1806, and signed off whole with
``signoff run signoff/bolson_hvx.toml -j 8 --record``. The verdict was
SIGNOFF OPEN: 28 checks passed, and slack stayed open on setup at the north
inputs alone, as ``signoff/pending`` lists it::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.009138 ns (at least 0), act_t7[271] to u_tile7/act_in[271];
            357 of 12689 endpoints miss, by 1.064 ns in all
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN bolson_hvx (not signed off): 28 passed; open: slack

The run before it, on the same tile with the hold-first sizing not yet in,
failed hold at FF by 1.6 ps on 18 north inputs that the router's timing had
at -0.0 ps. It was stopped once slack had been judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off of the routed top
     - This run
   * - Setup slack at SS
     - -12.1 ps, 1,553 north inputs
     - -9.1 ps, 357 north inputs, -1.06 ns in all
   * - Hold slack at FF
     - +0.03 ps
     - +1.3 ps
   * - Shift mode setup, hold
     - met
     - +6.67 ns, +1.3 ps
   * - Power at virus load, static IR drop
     - 520 mW, 1.68%
     - 526 mW, 1.71% (limit 1.8%)
   * - Clock insertion, skew, port skew
     - not recorded
     - 451 ps, 17.9 ps, 10.5 ps
   * - Bench, coverage, gate simulation, mutants
     - fail on test=ack_edge (older bench)
     - pass

Every other check passed: lvs, drc, routing, grid, ir, clocks, electrical,
crossings, equiv, rtl, macros, levels and goals. The project's own flat
timing of the same layout fails in functional mode on the north flags
(-17.5 ps) with the budget counted from the register nearest the mean of all
registers, 9.6 ps earlier at SS than the mean of the top's own registers that
sign-off counts from. Counted from the top's own mean, that is about -7.9 ps
on the flags and about -8.5 ps on the north inputs. Sign-off's top timing
reads the tiles through their views and passes the flags.
