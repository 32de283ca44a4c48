whelk_atu sign-off
==================

The top is signed off with ``make signoff-top``, a whole run of the sign-off
command on the final DEF and the GDS with each slice's layout merged in. The
slice enters as a hardened block: its abstract, its timing model at each
corner, its GDS and the report of its own whole run. Run 1, at 20 windows, is
recorded with the top's routing (`whelk_atu routing`_, run d). Runs 2 and 3
are on the layout of routing run e, at 18 windows. Run 3 passes::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 2
-----

Run 2 took 35 min with -j 4 and passed every check of the layout and the
design, but ended FAIL on two items of bookkeeping::

    OPEN  levels       0 of 1 items passed, 0 s
            fail atu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row whelk_atu:record: remove the row
    SIGNOFF FAIL whelk_atu (not signed off): 28 passed; failed: record; open: levels

The slice's run 5 had judged a GDS with another hash. The make call of this
run found the slice's final stage out of date, ran it again and streamed the
same DEF into a new GDS, which differed only in the timestamps that KLayout
writes. Both streams now write no timestamps, so a level that is built again
gives the same file. The record row had been left in the pending list,
which the run reads when it starts. Both rows are gone, and the slice was
signed off again on the new GDS (slice run 6).

=====================================  ================
Figure                                 Run 2
=====================================  ================
Setup slack, func, SS                  +23.6 ps (ing2_hdr[26] into u_slice2)
Hold slack, FF                         +4.6 ps (egr3_ready into u_slice3, shift)
Output setup, SS                       +71.0 ps (egr2_valid)
Clock latency, skew, SS                458 ps, 33.1 ps
Port register skew, SS                 8.4 ps (limit 55.6)
Clock slew at registers, TT            43.9 ps (limit 60)
Cells, buffers and ties aside          7,544 (limit 39,000)
Utilization                            64.6%
Wire length                            423,334 um
Router and DRC deck violations         0 and 0
Power on the workload, TT              22.79 mW (20.21 mW in the banks)
Static IR drop, VDD and VSS            0.51% and 0.61% (limit 1.5%)
Coverage, lines and branches           99.8% and 99.2%
Mutants caught                         30 of 30, 20 of 20 in control
=====================================  ================

The worst hold paths run from the egress ready inputs into the slices, and
flat timing reads +10.1 ps for them with the slices' own wires. Gate
simulation passed every test from four start states, and equivalence proved
2,609 registers and 1,548 macro inputs equal to the RTL.

Run 3
-----

Run 3 is run 2's layout, with the top's GDS merged from the slice's GDS of
slice run 6. It took 33 min with -j 4 and wrote its figures to
``signoff.csv``. The timing, electrical, routing and DRC figures equal run
2's. With the slice's own run linked, the run counts each copy's power and
draws the slices' current through their supply pins, so power and drop
change:

=====================================  ================  ================
Figure                                 Run 2             Run 3
=====================================  ================  ================
Power on the workload, TT              22.79 mW          115.05 mW
Static IR drop, VDD                    0.51%             1.04% (at u_slice0)
Static IR drop, VSS                    0.61%             1.00% (at u_slice2)
levels                                 open              pass
record                                 fail              written
=====================================  ================  ================

With the slice's own 0.20%, the block's static drop is 1.24% against 2%
(``make check-ir``). The project's other checks ran on the same layout:
scan shift through all 36 chains of both levels, no unknown control output
after reset in RTL and routed netlists, no SLVT cell in any netlist, DEF or
GDS, 96,344 placed instances, and flat timing (`whelk_atu routing`_, run e).
The clock tree check fails the plan's 150 ps budget for the slice's own
insertion (227 ps on its extracted wires), which the top's tree makes up.

Not checked
-----------

The slices enter the top's timing as models, so paths inside them count only
in flat timing (`whelk_atu routing`_, run e). Run 2's power left out the
slices' own, and run 3 counts every copy through the slice's own run. The SRAM views are typical only and their
cells are empty in the GDS. The kit has no antenna rules.

.. _whelk_atu routing: whelk_atu_route.rst
