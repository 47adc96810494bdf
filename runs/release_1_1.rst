Release 1.1
===========

Release 1.1 is the layout of the full sign-off run from a clean checkout of
commit 89827bd (run record SLVT clock cells and north chains). On that build,
``signoff run signoff/NAME.toml --release`` was run for each level, in which
nothing may stand open, and ``make handoff`` built the package of both levels
in ``build/handoff/``.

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
     - +1.1 ps
     - +3.0 ps
     - 521.6 mW, VDD 1.41%, VSS 0.61%

The release runs' last lines::

    SIGNOFF PASS hvx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bolson_hvx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The package holds, for each level, the GDS, the abstract LEF, the routed
netlist, the Liberty views and SPEF at SS, TT and FF, and the SDC of each
mode. The views pass the project's view check at every level and corner on
these layouts. The project's flat timing misses one north input by 0.8 ps
(signoff/pending), which the integration notes state with a margin for the
chip's paths to the ``act_t*`` pins.

.. figure:: pictures/hvx_tile_units.png

   Tile cells by unit, with the stage columns, the clock gates (magenta) and
   the north input registers (yellow), drawn from the layout of the ``make
   signoff`` run of 89827bd. Release 1.2 keeps this tile byte for byte.
