Release 1.3
===========

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
a8e0c5d with an empty build folder. It started at 15:31 and ended at 16:28, 56 minutes in all,
most of it the ECO top's sign-off run (about 39 minutes with -j 4). The run builds the slice and
signs it off, builds the release 1.2 top, applies the functional ECO and signs off the ECO top,
then runs flat timing, the project's checks and the risk tables on the ECO top. ``make handoff``
then ran in the same checkout at the same commit, and the routed picture was drawn from the same
build.

.. image:: whelk_atu_eco_routed.png
   :width: 600

Release 1.3 adds CNT_DROPS_PORT0 to CNT_DROPS_PORT3 as a functional ECO on the routed top of
release 1.2 (design plan, Release 1.3: per-port drop counters). The slice is that of release 1.2,
and the start database of the ECO came out of this run byte for byte as the release 1.2 run's
(final.def hash 3aacfec4...).

Verdicts
--------

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whelk_atu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top's levels check links the slice's run by the hash of the slice GDS. Its frozen check
compares the ECO top with the release 1.2 top (ports, pins, pin order, outline and placement) and
passes with no exception listed. The drc check of the ECO top was run once more with
``--seed 7`` on the development build, whose final GDS has the same hash as this run's
(9ae8032c...), and passed (3 of 3 items).

ECO figures
-----------

===============================  ==========  ===============================================
Figure                           Value       Note
===============================  ==========  ===============================================
Cells added                      951         goal at most 2,300; estimate about 1,180
Logic cells of the change        920         160 flops, 613 cone cells, 147 read path cells
Clock leaf buffers               8           20 new flops each
Repair buffers                   23          5 for slew, 18 for hold
Cells removed                    0
Cells moved                      0           goal 0
Cells resized                    3           u_slice1's trim buffer BUFx12f to BUFx8 (RVT)
                                             among them
Nets rerouted                    1,689       goal at most 2,600; estimate about 1,350
Frozen items                     5 of 5      ports, pins, pin_order, outline, placement
===============================  ==========  ===============================================

The nets exceed the estimate by a quarter, because the router also rewired neighbours of the
changed nets. Both stay inside the goals.

Timing before and after
-----------------------

===================================  ===============  ===============
Figure                               Release 1.2      Release 1.3
===================================  ===============  ===============
Top setup at SS (sign-off)           +24.8 ps         +21.5 ps
Top hold at FF, func and shift       +9.7 / +9.2 ps   +11.1 / +11.0 ps
Flat setup, func SS                  +13.8 ps         +9.5 ps
Flat hold, func FF and shift FF      +9.6 / +9.6 ps   +9.6 / +7.8 ps
Worst slice boundary group, SS       -3.5 ps against  +6.7 ps against
(u_slice1 egress outputs)            0 (missed)       0
u_slice1 configuration outputs, SS   -31.5 ps         -19.6 ps
                                     against -30      against -30
Smallest boundary margin, FF         +3.0 ps          +4.5 ps
                                                      (u_slice1 directory inputs)
Static IR drop, top                  1.06%            1.06%
Power on the workload, TT            116.42 mW        116.71 mW
Wire                                 367,660 um       385,262 um
===================================  ===============  ===============

Every boundary group of every slice now meets its minimum at SS and FF in flat timing
(functional mode, which is what the report covers). The ECO stage judged the slice trims on its
own extracted wires and changed one cell:

::

    slice trim: u_slice1 pin late at SS 255.3 to 271.7 ps (registers -3.9 to +12.5 ps from the top's),
      early at FF 138.7 to 145.0 ps, smallest margin -12.8 ps, 3.0 ps predicted, 1 stages:
      u_slice1_clock_delay6620 BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_R

Project checks
--------------

::

    flat-timing: PASS func SS setup 9.5 ps, hold 30.2 ps
    flat-timing: PASS func FF setup 178.9 ps, hold 9.6 ps
    flat-timing: PASS shift SS setup 5322.4 ps, hold 30.2 ps
    flat-timing: PASS shift FF setup 5622.5 ps, hold 7.8 ps
    scan-shift: PASS 36 chains of 99 to 890 flops shifted through whelk_atu with the traced length and inversion
    clock-tree: PASS whelk_atu core_clk: 27480 registers (4 blocks), insertion 303 to 476 ps (mean 451), spread 173 ps
    cell-count: PASS 96,913 placed cells (4 x 20,835 atu_slice + 12,653 whelk_atu + 920 added by the ECO), -87 against 97,000
    ir-split: PASS 1.30% static drop in all (atu_slice 0.24%, whelk_atu_eco 1.06%), limit 2%

Reset-known passes on the patched RTL and the ECO netlist, and no SLVT cell stands in any
netlist, DEF or GDS of either level. CI passed all 11 of its checks on the release commit in
865 s, the ECO configuration's function checks included.

The clock tree line above gives core_clk only. The same check on this run's build names the
axi_clk figures as well: 101 registers, insertion 370 to 428 ps (mean 427), spread 58 ps.

Clock skew
----------

The sign-off's skew figure for the top rose from 35.8 ps in release 1.2 to 98.0 ps here, and the
clock tree check's spread from 119 to 173 ps. Measured afterwards on this run's build (the
sign-off's own clock arrivals at the core_clk registers, func mode, and the clock tree check, which
now names its earliest and latest sink), the cause is the ECO's counter flops on their eight new
leaf buffers, which see the clock earliest:

==================================  =====================================  ================
Figure (core_clk, top registers)    Earliest and latest sink               Spread
==================================  =====================================  ================
Sign-off arrivals, SS               335.2 ps at u_drop_count.g_port[2]     98.0 ps
                                    .value[18], 433.3 ps at
                                    g_stage[1].u_slice_stage.result[39]
The same less the 156 counter       389.1 to 433.3 ps                      44.2 ps
flops, which see 335 to 428 ps
Sign-off arrivals, FF               209.9 ps (the same counter flop),      55.0 ps, 30.7 ps
                                    264.9 ps                               without them
Clock tree check                    302.6 ps at u_drop_count.g_port[2]     173 ps
                                    .value[18], 475.6 ps in u_slice1
==================================  =====================================  ================

The eight new leaf buffers, placed beside the nearest core_clk leaves, clock the counter flops
up to 54 ps before the earliest of the release's own registers at SS. The rest of the rise, 35.8 to
44.2 ps over the release's own registers, is not attributed. Release 1.4 clocks the counters from
the ordinary tree (runs/release_1_4.rst).

Not run or not met
------------------

The release 1.2 top was built in this run but not signed off again; its sign-off is the release
1.2 run's, and the frozen check compares against its database. The flat timing boundary report
covers the functional mode only. Every mutant of the draw was caught, among them the one in the
nibble flags' logic that survived the first version of the new test and was caught once the test
counted past 0x1000. Mutants in the upper bits of the 32-bit counters cannot be reached by any
short run. A drop in the clearing cycle
of a counter cannot be told from one just before it at the ports, so a counter that kept that
drop would pass the testbench.
