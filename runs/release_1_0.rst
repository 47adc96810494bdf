Release 1.0
===========

Release 1.0 is the layout of the full sign-off run from a clean checkout of
commit b1f0ce1 (run record Full sign-off run with the new top grid). On that
build, ``signoff run signoff/NAME.toml --release`` was run for each level, in
which nothing may stand open. The same release runs on the build of commit
cdb075d, before the top's grid changed, gave the same verdicts and figures
but the top's IR drop. The tile passes the release bars. The top fails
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
     - 526.5 mW, 1.42%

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
  sign-off runs without rebuilding any layout. On the build of commit
  cdb075d, with the checkout moved to commit 69b425e, the tile's ECO ran again
  under the new script and wrote the same database, and neither the tile's
  views nor the top were rebuilt.
* The pin order of every edge in ``doc/pins/``, which CI compares with the
  routed layouts.
* The integration notes, with the clock insertion, the budgets' reference,
  the budgets by mode, resets, scan, power and the open items.
* The IR report at the virus load from the full run's sign-off IR results:
  1.42% and 0.74% at the top, 0.40% and 0.37% in the tile, 2.27% for both
  levels at 1.25 times the virus power, and no hot spot.

Open at release
---------------

* Top setup at the north inputs, -9.1 ps, after two attempts (signoff/pending).
  Flat timing misses the same inputs by 11.1 ps.
* The top's own Liberty views give five outputs (``hv_in_hold``,
  ``hv_out_valid``, ``hv_out_parity``, ``scan_out``, ``ring_rsp_rdata``) up to
  6.5 ps too early a clock-to-output, because their tables count the pin's own
  wire as load (run record Hand-off views against routed timing). The tile's
  views agree with routed and flat timing within 2 ps.
* At commit cdb075d a rebuild after a sign-off run reran the tile's ECO on
  sign-off's parasitics. Commit fcb5e01 removed that path; the ECO run on the
  release build's routes then wrote a byte-identical tile, as ``make handoff``
  above showed again.

``make check-views`` on this build passed the tile's views at SS, TT and FF
and in the flat top, and failed the top's views on the five outputs above.
The release runs took about 15 minutes for the tile and 35 for the top, on 6
and 8 cores, each reading the full run's build.
