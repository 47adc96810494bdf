Release 1.0
===========

Release 1.0 is the layout of the full sign-off run from a clean checkout of
commit cdb075d (run record Full sign-off run from a clean checkout). On that
build, ``signoff run signoff/NAME.toml --release`` was run for each level, in
which nothing may stand open. The tile passes the release bars. The top fails
them on the one row of signoff/pending, so **the design is not signed off**,
and release 1.0 is a hand-off of the best routed layouts with that miss
stated.

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Setup at SS
     - Hold
     - Power, IR
   * - ``hvx_tile``
     - SIGNOFF PASS, 28 checks (lock and record included)
     - +1.6 ps
     - +2.0 ps
     - 63.6 mW, 0.40%
   * - ``bolson_hvx``
     - SIGNOFF FAIL, 29 checks pass, slack fails
     - -9.1 ps on 357 ``act_t*`` inputs
     - +1.3 ps
     - 526.5 mW, 1.71%

Lines from the two runs::

    SIGNOFF PASS hvx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  slack        35 of 36 items passed, 305 s
            fail setup/func/SS: -0.009138 ns (at least 0), act_t7[271] to u_tile7/act_in[271];
            357 of 12689 endpoints miss, by 1.064 ns in all
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bolson_hvx (not signed off): 29 passed; failed: slack; not applicable: frozen,
            antenna, rebuilt, faults

In the release run the pending row no longer holds the slack check open, so
the top's verdict is FAIL where the full run gave OPEN. Both runs' figures
matched those recorded in runs/signoff.csv (the record check).

What the release holds
----------------------

* Both levels' GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the
  SDC of each mode, which ``make handoff`` built into build/handoff after the
  sign-off runs, with the checkout moved to commit 69b425e. Under that
  commit's ECO script the tile's ECO ran again, wrote the same database, and
  neither the tile's views nor the top were rebuilt, so the package holds the
  signed-off layouts.
* The pin order of every edge in ``doc/pins/``, which CI compares with the
  routed layouts.
* The integration notes, with the clock insertion, the budgets' reference,
  the budgets by mode, resets, scan, power and the open items.
* The IR report at the virus load (run record IR drop at the virus load),
  whose figures the full run's sign-off IR results reproduce.

Open at release
---------------

* Top setup at the north inputs, -9.1 ps, after two attempts (signoff/pending).
  Flat timing misses the same inputs by 11.1 ps.
* The top's VDD drop over every tile is a hot spot (1.71% against 1.44%).
* The top's own Liberty views give five outputs (``hv_in_hold``,
  ``hv_out_valid``, ``hv_out_parity``, ``scan_out``, ``ring_rsp_rdata``) up to
  6.5 ps too early a clock-to-output, because their tables count the pin's own
  wire as load (run record Hand-off views against routed timing). The tile's
  views agree with routed and flat timing within 2 ps.
* At commit cdb075d a rebuild after a sign-off run reran the tile's ECO on
  sign-off's parasitics. Commit fcb5e01 removed that path; the ECO run on the
  release build's routes then wrote a byte-identical tile, as ``make handoff``
  above showed again.

The release runs took 15 minutes for the tile and 30 for the top, on 6 and 8
cores, each reading the full run's build.
