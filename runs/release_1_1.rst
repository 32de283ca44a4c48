Release 1.1
===========

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
eddaa95 with an empty build folder. It started at 04:36 and ended at 05:25, 49 minutes in all,
most of it the top's sign-off run (about 33 minutes with -j 4) and the slice's (about 8 minutes
with -j 8). The checkout was then moved forward to commit 754e947, which only adds the scan
chain files to the hand-off, and ``make handoff`` ran there. The routed pictures were drawn from
the same build afterwards.

.. image:: whelk_atu_routed.png
   :width: 600

.. image:: atu_slice_routed.png
   :width: 300

Verdicts
--------

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's levels check links the slice's run: the slice GDS whose hash the slice's run recorded
(cfa373e4...) is the one merged into the top. Both runs wrote their figures to
``runs/signoff.csv``, which is why the manifests call the tree dirty.

==============================  =============  =============
Figure                          atu_slice      whelk_atu
==============================  =============  =============
Setup at SS                     +12.7 ps       +28.2 ps
Hold at FF, func and shift      +9.4 ps        +10.1 and +10.0 ps
Mean clock latency at SS        168.5 ps       418.2 ps
Clock skew at SS                15.3 ps        30.8 ps
Static IR drop                  0.24%          1.06%
Power on the workload, TT       23.46 mW       116.50 mW
DRC and router violations       0 and 0        0 and 0
Global-route overflow           0              9 tracks, 7 after repair
Routed wire                     196,870 um     363,651 um
Hold buffers, routed            1,412          1,220
==============================  =============  =============

Against release 1.0 the top gains 11.3 ps of setup and 9.8 ps of hold in its sign-off, uses 21%
less wire and 219 fewer hold buffers, and its overflow after the repair falls from 867 tracks to
7. The slice changed only through its two new boundary minimums: it lost 0.8 ps of setup and
0.2 ps of hold, and took 17 more hold buffers.

The slice's worst setup path runs from cfg_valid into the enable of a copy of the write data's
clock gate in u_config (+12.7 ps), and its worst hold path is a scan link in the egress queue
(+9.4 ps). The top's worst setup path is ing3_valid into u_slice3 (+28.2 ps), and its worst hold
paths are ing1_hdr[66] into u_slice1 in shift mode (+10.0 ps) and a scan link in slice 3's stage
in functional mode (+10.1 ps). The flow's own finish stage reads the top's hold at FF as +10.2 ps
(an earlier version of this record gave +3.6 ps, which is the functional ECO stage's reading
before its repair).

Project checks
--------------

::

    flat-timing: PASS func SS setup 18.4 ps, hold 30.2 ps
    flat-timing: PASS func FF setup 178.5 ps, hold 9.6 ps
    flat-timing: PASS shift SS setup 5324.0 ps, hold 30.2 ps
    flat-timing: PASS shift FF setup 5643.5 ps, hold 9.6 ps
    scan-shift: PASS 36 chains of 99 to 836 flops shifted through whelk_atu with the traced length and inversion
    reset-known: PASS 16 control outputs of whelk_atu (netlist) known for 64 cycles after reset
    clock-tree: PASS atu_slice core_clk: 6202 registers, insertion 147 to 204 ps (mean 185), spread 56 ps
    clock-tree: PASS whelk_atu core_clk: 27320 registers (4 blocks), insertion 368 to 487 ps (mean 462), spread 119 ps; axi_clk: 101 registers, insertion 388 to 448 ps (mean 447), spread 60 ps
    cell-count: PASS 96,365 placed cells (4 x 20,835 atu_slice + 13,025 whelk_atu), -635 against 97,000 (tolerance 1,100)
    ir-split: PASS 1.30% static drop in all (atu_slice 0.24%, whelk_atu 1.06%), limit 2%

The SLVT check found no SLVT cell in any netlist, DEF or GDS of either level, and ``make
signoff`` ended with the risk slack tables, which stand in the plan. Every check passed, so the
run ended without a failure. The cell count now passes because the top places 13,025 cells
where release 1.0 placed 12,478: the chains' multiplexers and the placement repair's buffers
on the new floorplan.

Every slice boundary group meets its minimum in flat timing, the closest being the south header
inputs (-3.6 ps at FF against -10) and the configuration outputs (-18.8 ps at SS against -30).

Hand-off
--------

``make handoff`` took 21 s and wrote 16 files a level under ``build/handoff``, the scan chain
order being new::

    handoff: PASS atu_slice, 16 files, sign-off PASS, commit 754e9471c447 (dirty)
    handoff: PASS whelk_atu, 16 files, sign-off PASS, commit 754e9471c447 (dirty)

Open
----

The top's global route ends with 9 tracks of overflow on 9 gcell edges and 7 on 7 edges after
the repair, each one track over the derated capacity, in the lowest rows of the stage bands and
under bank 1. The best try of run g read 2 (the whelk_atu north strip record). The detailed route
ended clean, but the flow routes with overflow against its own rule, so the item stays in
signoff/pending.

Not checked
-----------

The SRAM views are typical only, so every path through a bank is an estimate. The kit has no
antenna rules. DRC ran on a sample of the deck's windows (36 of 144 in the slice, 202 of 1,007
in the top), as the sign-off command does at this size.
