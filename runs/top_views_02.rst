Routed tile views at the top
============================

Once the routed tile handed off its views in ``build/hvx_tile/views/``, the
top had two sets to choose from: those views, which the router wrote with its
own extraction, and views written by ``flow/top/tile_views.tcl`` from the
routed DEF (``build/hvx_tile/final/hvx_tile.def``), which openroad now
extracts before it writes the timing model. Both were held against the tile's
own timing at sign-off's parasitics (``build/signoff/hvx_tile/parasitics``),
read into the tile's sign-off database. All three come from the final
database on which the tile passed its whole sign-off.

Method
------

Each view was timed as the only cell of a wrapper netlist whose ports are the
tile's pins. The tile itself was timed from its netlist and parasitics. All
three used the same constraints: ``clk`` at 680 ps and propagated, no
derates or uncertainty, 10 ps input transitions, 2 fF on every output, 0 ps
port delays and ``scan_en`` and ``test_mode`` held at 0. The setup and hold
figures are the time from the clock edge at the tile pin by which the data
must arrive and for which it must stay. Clock-to-output includes the tile's
insertion delay.

Results
-------

.. list-table:: SS
   :header-rows: 1

   * - Arc (ps)
     - Tile's own timing
     - Hand-off views
     - Views from openroad
   * - ``act_in[198]`` setup
     - -90.3
     - -75.4
     - -87.0
   * - ``act_in[198]`` hold
     - 139.1
     - 151.4
     - 120.9
   * - ``act_in[0]`` setup
     - -91.9
     - -77.2
     - -39.4
   * - ``flag_out[3]`` clock to output
     - 315.9
     - 316.4
     - 257.3
   * - ``hv_out_data[300]`` clock to output
     - 320.1
     - 321.3
     - 260.6
   * - ``hv_out_valid`` clock to output
     - 325.8
     - 326.5
     - 249.7
   * - ``clk`` insertion delay
     - 200.3 (mean of the registers)
     - 204.8 (middle of min and max at 20 ps slew)
     - 136.3

.. list-table:: FF
   :header-rows: 1

   * - Arc (ps)
     - Tile's own timing
     - Hand-off views
     - Views from openroad
   * - ``act_in[198]`` setup
     - -67.9
     - -58.6
     - -53.7
   * - ``act_in[198]`` hold
     - 93.9
     - 101.1
     - 77.3
   * - ``flag_out[3]`` clock to output
     - 188.7
     - 188.2
     - 146.6
   * - ``hv_out_valid`` clock to output
     - 191.3
     - 190.9
     - 142.2
   * - ``clk`` insertion delay
     - 126.4
     - 127.9
     - 81.4

The hand-off views agree with the tile's own timing within 1.2 ps on every
clock-to-output arc. Their setup and hold requirements on ``act_in`` are 7 to
15 ps tighter, which is about the tile's own derate on its insertion delay.
The views from openroad read the tile's clock 45 to 75 ps early. Their extraction
of the same DEF gives smaller delays than sign-off's, for a cause that was not
traced. The late flag arcs that the router's timing
model gave a trial tile (Tile views for the top) do not appear in the routed
tile's views.

The top therefore reads the hand-off views. ``flow/top.mk`` takes
``build/hvx_tile/views`` whenever its SS view exists, and the top's own views
only before that. The sign-off configuration names the same files.

Not checked
-----------

* The views' TT corner was not compared.
* Only the arcs above were compared, not the ring and scan arcs.
