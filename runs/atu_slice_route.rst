atu_slice routing
=================

The slice is routed in two stages. Global route (``9_global_route``) is judged
and repaired on its own routes before the detailed route (``10_route``) is
spent, and the finish stage writes the final database, DEF, netlist, SPEF and
GDS and times the extracted result at both corners.

.. image:: atu_slice_routed.png
   :width: 480

Global route
------------

Signals use M2 to M6 and clocks M4 to M6. The first routes overflowed on
6,171 tracks of 1,141 gcell edges, and the extra rounds cleared all of them.
The tightest area, at (54.7, 50.2) um, used 91% of what detailed routing can
fill, and no part of the die was above 100%.

=====  ========  =======
Layer  Capacity  Used
=====  ========  =======
M2     161,666   19.2%
M3     341,167   35.2%
M4     281,632   27.2%
M5     330,072   24.2%
M6     230,210   16.6%
=====  ========  =======

Capacity is in gcell tracks after the layer adjustments of the slice's
settings. The estimate on the global routes gave +0.1 ps of setup slack at SS
and +5.2 ps of hold slack at FF, and repair on the routes (resizing, and 633
hold buffers) brought them to +6.4 and +7.8 ps.

Detailed route and finish
-------------------------

The detailed route started with 2,344 violations and ended with none after
eight rounds, in 4.4 s on 8 threads. Fill (189,896 cells of both flavors),
check_placement and the grid check were clean. ASAP7 has no antenna rules,
so check_antennas finds nothing to judge.

After extraction the finish stage reads +4.8 ps of setup slack at SS and
+8.7 ps of hold slack at FF. The whole back end, from the placed database to
GDS and the three timing views, takes about 1 min 40 s on 8 threads: clock
tree about 25 s, global route 17 s, detailed route and fill 7 s, finish 10 s,
GDS merge 20 s and each view 4 s.

Hold repair against setup
-------------------------

With the RTL that shortened the response paths, the first route of the new
placement failed by 1.5 ps at SS::

    Startpoint: dir_rsp_block[1] (input port clocked by core_clk)
    Endpoint: u_context.response_block[3][1]$_DFFE_PP_
      47.5 1148.2 v hold3837/Y (BUFx4_ASAP7_75t_R)
      39.4 1187.7 v input1772/Y (BUFx4_ASAP7_75t_L)
      39.5 1227.2 v _26192_/Y (AO32x1_ASAP7_75t_L)
      31.0 1258.1 v hold5357/Y (BUFx2_ASAP7_75t_R)
            -1.5   slack (VIOLATED)

Setup repair on the global routes had reached +5.8 ps, and the hold repair
that followed spent it on buffers like hold3837 and hold5357. These inputs may
arrive as early as the mean clock arrival, so they need hold delay, and the
capture register is 31 ps earlier than the mean at SS once the clock derates
are applied. Hold repair now keeps the setup margin, and the tree is kept with
its skew limit at the start of the stage so that repair may move it.

==============================  ======================  ================
Same placement                  Hold repair unbounded   Setup margin kept
==============================  ======================  ================
Global route, SS setup (ps)     +0.2                    +6.4
Global route, FF hold (ps)      +10.0                   +7.8
Extracted, SS setup (ps)        -1.5                    +4.8
Extracted, FF hold (ps)         +9.2                    +8.7
==============================  ======================  ================

Hold at FF now ends below the stage's 10 ps margin, at +8.7 ps, which still
leaves the 4 to 6 ps that flat timing of the top is expected to cost.

ECO stage
---------

The ECO stage (``make eco-slice``) reads the routed database with the sign-off
run's SPEF, repairs with no margin of its own, reroutes only the nets whose
pins changed and writes ``11_eco``. On the second routed slice, which had
passed timing, it read +9.5 ps at SS and +9.7 ps of hold at FF against
sign-off's +8.9 and +9.6 ps, changed 53 nets and routed clean in 10 s. It has
not been needed for a hand-off, because no sign-off run has left a timing or
electrical violation since port buffers were added.
