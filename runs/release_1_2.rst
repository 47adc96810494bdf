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

Release 1.2 is the frozen base of release 1.3. Its layouts are byte-identical
in the ``make signoff`` runs of db434c1 and 0121806 (run record Release 1.3),
which repeat its figures.

Targets at release
------------------

The figures are from the ``make signoff`` run of 9ad9ffd and are recorded in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.2
   * - Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty
     - >= 0
     - tile +3.0 ps, top +3.2 ps, flat timing +1.2 ps
   * - Hold, 8 ps uncertainty, at SS and FF
     - >= 0
     - tile +5.2 ps, top +2.9 ps, flat timing +1.7 ps
   * - Shift mode, 10 ns, both clocks
     - >= 0
     - met at both levels
   * - Throughput
     - 1 vector per cycle
     - 1.0
   * - Latency, tile input to output register
     - at most 6 cycles
     - 6
   * - Tile size at SLOTS = 4
     - about 40,000 cells
     - 38,708 synthesized
   * - Top's own logic
     - planned 6,000 (corrected from 20,000)
     - 5,817
   * - Outline at RTL freeze
     - tile at most 10,400 um2, die at most 109,500 um2
     - 87.75 x 117.99 um, 820.85 x 132.84 um
   * - SLVT share
     - at most 32% of cells
     - tile 3.1%, top 17.8%
   * - Static IR at virus power
     - tile 0.6%, top 1.8%
     - tile 0.39% at 63.4 mW, top VDD 1.41% and VSS 0.61% at 521.6 mW
   * - Static IR at 1.25 x virus power, both levels
     - 3%
     - VDD 2.25%, VSS 1.22%
   * - Router DRC, DRC deck, LVS
     - clean
     - clean
   * - Coverage, lines and branches
     - 90%
     - tile 100% and 100%, top 99.1% and 98.4%
   * - Scan shift through every chain
     -
     - tile 10, top 13 chains pass

.. figure:: pictures/bolson_hvx_clock.png

   Top clock trees, in two halves, drawn from the layout of the ``make
   signoff`` run of 9ad9ffd
