Release 1.2
===========

Release 1.2 is the layout of the full sign-off run from a clean checkout of
commit 9ad9ffd (run record Tile windows), in which both levels give SIGNOFF
PASS, every check of the project passes and signoff/pending is empty. On that
build, with the run's figures committed in runs/signoff.csv (commit 6951ac1),
``signoff run signoff/NAME.toml --release`` was run for each level, in which
nothing may stand open, and ``make handoff`` built the package of both levels
in ``build/handoff/``. The tile's layout is byte-identical to that of release
1.1; the top's differs in the drivers of five tiles' clock pins and their
nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Setup at SS
     - Hold
     - Power, IR
   * - ``hvx_tile``
     - SIGNOFF PASS, 28 checks (lock and record included)
     - +3.0 ps
     - +5.2 ps
     - 63.4 mW, 0.39%
   * - ``bolson_hvx``
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +3.2 ps
     - +2.9 ps
     - 521.6 mW, VDD 1.41%, VSS 0.61%

The release runs' last lines::

    SIGNOFF PASS hvx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bolson_hvx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The package holds, for each level, the GDS, the abstract LEF, the routed
netlist, the Liberty views and SPEF at SS, TT and FF, and the SDC of each
mode; the top's views were written one corner a session. ``make
check-views`` on the same build passes at every level and corner (tile and
top views within 2 ps of their routed timing, the tile's views within 2 ps of
the flat top; the flat insertion at ``u_tile0/clk`` is 1.7 to 1.9 ps later
than its view's at SS). Flat timing passes both modes with 1.2 ps of setup
and 1.7 ps of hold; the integration notes give the views' 2 ps optimism on
the tile's ``act_in`` setup, with a margin for the chip's paths to the
``act_t*`` pins.
