Tile views for the top
======================

The top reads the tile as an abstract LEF and one Liberty view for each
corner. ``make top-views`` writes them with ``flow/top/tile_views.tcl`` from
the tile's placed DEF (``build/hvx_tile/5_place``), one session a corner, into
``build/bolson_hvx/views/``. The constraints are
``constraints/hvx_tile_func.sdc`` read with ``without_drivers`` set, and the
script stops if ``write_sdc`` still shows a ``set_driving_cell``.

Before the tile was placed, a stand-in tile of 84.996 x 117.990 um (a register
at every port, the interface's pin order, M6 supply pins) was built in
``build/layout_top/`` to develop the top's flow. It is not part of the
project.

Timing model of the router
--------------------------

With views from the router's own ``write_timing_model``, the stand-in top
missed setup by 193.6 ps (TNS -18,274 ps), all on ``flag_t*`` outputs::

   u_tile7/clk (hvx_tile)                          0.0
   u_tile7/flag_out[15] (hvx_tile)     393.5     393.5
   output3383/Y (BUFx2)                 30.8     424.3
   slack (VIOLATED)                             -206.6

The tile's own timing of the same path, in the session that wrote the view,
was 102.3 ps from clock to pin. The view held two arcs for 13 of the 16 flag
outputs, an early one near 82 ps and a late one near 360 ps, with no path in
the tile to explain it. openroad's ``write_timing_model`` on the same DEF gave
106.5 ps, and all other outputs agreed within 37 ps. The views are therefore
written by openroad from the DEF. The stand-in top then met setup with
+77.6 ps.

Clock tree detection
--------------------

The script propagates the clocks only behind a built tree. The first test,
on how many registers the clock ports drive directly, took the real tile as
having a tree, because its 60 clock gates sit between the port and the flops.
Propagated, the unbuffered nets read several hundred picoseconds of latency.
The test now looks at the widest net on register clock pins: the placed tile
has 916 on one net and keeps ideal clocks. A stand-in tile with a tree built
(at most 44 a net) is propagated, as it should be.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack at the top (ps)
     - Note
   * - Stand-in tile, router's views
     - -193.6
     - late arcs of ``flag_out[3]`` to ``[15]`` 250 ps over the tile's timing
   * - Stand-in tile, openroad's views
     - +77.6
     -
   * - Tile ``5_place`` (87.750 x 117.990 um), openroad's views
     - +92.3
     - see Top placement from the first netlists

Not checked
-----------

* The views come from a tile before its clock tree. Its ``clk`` pin has the
  whole unbuffered net as load (648 fF), and its arcs leave out the tile's
  insertion delay, which the top's tree must allow for. The views must be
  written again once the tile has a tree.
* The stand-in's driving-cell check was seen to fail (957 lines in force) on
  a copy of its SDC without the ``without_drivers`` guard. It was not run on a
  bad copy of the project's SDC.
