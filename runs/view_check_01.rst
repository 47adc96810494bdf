Hand-off views against routed timing
====================================

``make check-views`` ran on the clean-checkout build of commit cdb075d, with
``VIEWS_BUILD`` pointing at that build. The top's views are not part of it,
so they were first written into a scratch folder by ``flow/common/views.tcl``,
one run a corner, in the environment that ``top_handoff_run`` of
``flow/handoff.mk`` gives, from the final top database with the tiles read
through the tile's views of the same build. The check took about a minute on
4 threads for three levels and three corners.

Each timer run holds one level at one corner. The level's routed netlist is
timed with the extraction that its views were written from and with its
functional constraints, and each figure is taken from the port pin, so that
the constraints' driving cells set the slews but add no delay. The view is
read at the same slews and at the constraints' output load. Setup and hold
arcs of the views carry the level's derates, and the routed figures hold
them too; clock-to-output and clock tree arcs carry none, since the level
above derates every cell arc, a view's as well, so these are held to the
routed figures without derates, and the derates' share is printed beside
them. Clock uncertainty is left out, since the level above adds its own. The
flat run times both routed netlists as ``flat-timing`` reads them and
cuts the boundary paths of tiles 0, 3 and 7 at their pins. ``signoff help
closing`` (asap7, at 20,000 cells and more) names the two traps that the
views are written around: the clock port's driving cell counted into every
arc, and several corners loaded at once.

Results
-------

.. list-table:: view_check_01, worst difference of view from routed timing per level and corner, in ps
   :header-rows: 1

   * - Level, corner
     - Figures
     - Setup and hold
     - Clock-to-output
     - Insertion
     - Verdict
   * - ``hvx_tile`` SS
     - 52
     - +0.75 (``rst_n`` hold)
     - +0.87 (``hv_out_valid``)
     - +0.72 (``clk`` min)
     - PASS
   * - ``hvx_tile`` TT
     - 52
     - +0.71 (``rst_n`` hold)
     - +0.87 (``hv_out_data``)
     - +0.69 (``clk`` max)
     - PASS
   * - ``hvx_tile`` FF
     - 52
     - +0.12 (``hv_in_data`` hold)
     - -0.25 (``ring_out_hop``)
     - +0.13 (``clk`` max)
     - PASS
   * - ``bolson_hvx`` SS
     - 79
     - +0.26 (``act_t7`` hold)
     - -5.72 (``hv_in_hold`` early)
     - +0.25 (``clk`` max)
     - FAIL, 5 misses
   * - ``bolson_hvx`` TT
     - 79
     - +0.18 (``act_t1`` hold)
     - -4.13 (``hv_in_hold`` early)
     - +0.19 (``clk`` max)
     - FAIL, 5 misses
   * - ``bolson_hvx`` FF
     - 79
     - -0.11 (``act_t4`` setup)
     - -6.46 (``hv_out_parity`` late)
     - +0.10 (``clk`` max)
     - FAIL, 4 misses
   * - flat SS
     - 148
     - -1.81 (``u_tile7/ring_in_data`` hold)
     - +1.74 (``u_tile7/hv_out_valid`` early)
     - -2.85, reported only
     - PASS
   * - flat TT
     - 148
     - -1.80 (``u_tile7/ring_in_data`` hold)
     - +1.20 (``u_tile7/hv_out_valid`` early)
     - -3.02, reported only
     - PASS
   * - flat FF
     - 148
     - -1.86 (``u_tile3/ring_in_data`` hold)
     - +0.77 (``u_tile7/hv_out_valid`` late)
     - -3.05, reported only
     - PASS

The tile's views agree with its routed timing on every group within 0.9 ps.
At SS and TT the clock-related figures all sit about 0.7 ps from the view's
(0.4 ps on ``ring_clk``), which is the clock port driven by a cell against
the ideal pin that the view was written from; at FF it is 0.1 ps. The
derates' share that the clock-to-output arcs leave to the top is 12 to 22 ps
at SS, for example::

    flag_out               clk      c2q_late         16    336.04    336.80    +0.76   +16.80    +1.02
    hv_out_data            clk      c2q_late        576    408.22    409.08    +0.86   +20.41    +1.02

The top's views miss on the clock-to-output of a few outputs. The last
column, the view read at the load plus the pin's own capacitance, brings
every one of them within 0.7 ps: the tables' load axis starts at the pin's
own wire (3.02 fF on ``hv_in_hold``), while the level above reads them at
its own load alone. At the top's port loads of 5 fF this reads those outputs
up to 6.5 ps early, so a neighbour would see setup from them optimistic::

    hv_in_hold             clk      c2q_early         1    626.21    620.48    -5.72   -31.31    -0.27
    hv_in_hold             clk      c2q_late          1    643.01    638.75    -4.26   +32.15    +0.31
    check_views: FAIL bolson_hvx at SS, 5 misses over 2 ps, 3 s

.. list-table:: view_check_01, the top's misses, view less routed, in ps
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
     - Read with the pin's own capacitance
   * - ``hv_in_hold`` early, late
     - -5.72, -4.26
     - -4.13, -3.22
     - -3.33, -2.72
     - -0.27 to +0.31
   * - ``hv_out_valid`` early, late
     - -2.72, -2.69
     - -2.11, under 2
     - under 2
     - -0.03 to +0.61
   * - ``hv_out_parity`` late
     - under 2
     - -3.80
     - -6.46
     - +0.18 to +0.39
   * - ``scan_out`` late on ``clk``
     - under 2
     - -2.29
     - -3.86
     - +0.14 to +0.34
   * - ``ring_rsp_rdata`` early
     - -2.22
     - under 2
     - under 2
     - -0.33 to +0.00

``rst_n`` and ``ring_rst_n`` of the top reach their synchronizers under a max
delay that counts no clock latency, which no arc can carry. Their setup arcs
agree with the requirement at the register (-334.57 against -334.40 ps for
``rst_n`` at SS), and the check prints the bound's own figure apart::

    check_views: note: rst_n setup on clk is bounded by a max delay of 680 ps that counts no clock latency, 75.31 ps from the bound

Flat, every setup, hold and clock-to-output figure of the three tiles lies
within 1.9 ps of the tile's view. The tile's clock pin is a lumped load in
the view, and flat its wire is timed whole from the top's driver: the flat
insertion runs later than the view's by the figures below, which the check
reports and takes out of the figures behind each pin.

.. list-table:: view_check_01, flat insertion less the view's at each clock pin, early and late, in ps
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``u_tile0/clk``
     - +2.11, +2.13
     - +2.22, +2.42
     - +2.66, +2.83
   * - ``u_tile0/ring_clk``
     - +2.54, +2.85
     - +2.71, +3.02
     - +2.78, +3.05
   * - ``u_tile3/clk``
     - +1.93, +2.10
     - +2.27, +2.43
     - +2.67, +2.84
   * - ``u_tile3/ring_clk``
     - +0.43, +0.51
     - +0.57, +0.67
     - +0.71, +0.82
   * - ``u_tile7/clk``
     - +1.98, +2.01
     - +2.08, +2.26
     - +2.50, +2.67
   * - ``u_tile7/ring_clk``
     - +2.40, +2.67
     - +2.65, +2.93
     - +2.79, +3.05

With sign-off's extraction (``VIEWS_TILE_SPEF`` and ``VIEWS_TOP_SPEF`` set to
``signoff/LEVEL/parasitics/CORNER.spef``) the views, written from the
router's own extraction, differ more. The tile's ring inputs read up to
12.9 ps slower to set up in the view at SS (``ring_in_addr``), and the top's
clock reaches its registers 5.4 to 9.4 ps later at SS and 6.4 to 6.7 ps later
at FF than the top's views say, which moves every figure of the top by about
that much. That run, at SS and FF, failed on 15, 10, 78 and 78 figures of
``hvx_tile`` SS, FF and ``bolson_hvx`` SS, FF.

The check was seen to fail on a bad view: a copy of the tile's SS view whose
``hv_in_valid`` setup ``rise_constraint`` table was scaled by 1.2, given by
``VIEWS_TILE_VIEWS``::

    check_views: miss: hv_in_valid setup on clk: view -63.34 ps, routed -52.11 ps, -11.23 ps
    check_views: FAIL hvx_tile at SS, 1 misses over 2 ps, 3 s
    check_views: FAIL, tables in build/h_views/bad_check

A run at the default ``VIEWS_TOP_VIEWS`` of that build, where no top views
exist, stops with ``check_views: FAIL bolson_hvx at FF could not run``.

Not checked
-----------

* The top's views fail on the five groups above, at every corner.
* Only the functional mode was timed; the shift mode's views were not
  compared.
* Figures are the worst of each group, not pin by pin, so a wrong arc that is
  not the worst of its bus goes unseen.
* Flat, only tiles 0, 3 and 7 were compared. Tile 0's tied ``ring_in_op[1]``
  and ``ring_in_rsp`` and tile 7's open ``ring_out_addr``, ``ring_out_hop`` and
  ``ring_out_op`` have arcs in the view but no timing in the layout. An input's
  flat figure starts at the tile's first cell and so leaves out the tile's
  short wire to it.
* Pulse width, minimum period, output transition tables and pin capacitances
  of the views were not compared.
