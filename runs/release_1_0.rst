Release 1.0
===========

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 35343e3 with an empty build folder, followed by ``make
handoff``. It started at 00:52 and the sign-off part ended at 01:36, 44
minutes in all, most of it the top's sign-off run (about 31 minutes with -j 4)
and the slice's (about 8 minutes with -j 8). Synthesis and layout of both
levels took under five minutes.

.. image:: whelk_atu_routed.png
   :width: 600

.. image:: atu_slice_routed.png
   :width: 300

Verdicts
--------

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's levels check links the slice's run: the slice GDS whose hash the
slice's run recorded (3074d82a...) is the one merged into the top, and the
same hash stands in both hand-off manifests. Both runs wrote their figures to
``runs/signoff.csv``, which is why the manifests call the tree dirty. The
release run rebuilt the slice's GDS byte for byte as in the first attempt
below.

==============================  =============  =============
Figure                          atu_slice      whelk_atu
==============================  =============  =============
Setup at SS                     +13.5 ps       +16.9 ps
Hold at FF                      +9.6 ps        +0.2 ps
Mean clock latency at SS        168.0 ps       428.0 ps
Clock skew at SS                16.5 ps        38.9 ps
Static IR drop                  0.24%          1.06%
Power on the workload, TT       23.45 mW       116.44 mW
DRC and router violations       0 and 0        0 and 0
Global-route overflow           0              544 tracks
Hold buffers, routed            1,395          1,439
==============================  =============  =============

The slice's worst setup path runs from cfg_valid into the enable of the write
data's clock gate (+13.5 ps). The top's worst hold path at FF is a scan link
in the axi_clk domain, u_axi_frontend.cmd_wdata[8] to the SI pin of
cmd_wdata[10] (+0.2 ps). The flow's own timing reads that end 4 ps worse
than sign-off and could not mend it (-3.6 ps in the finish stage), so the
top's hold rests on sign-off's extraction by a fraction of a ps.

Project checks
--------------

::

    flat-timing: PASS func SS setup 9.8 ps, hold 29.7 ps
    flat-timing: PASS func FF setup 171.7 ps, hold 7.6 ps
    flat-timing: PASS shift SS setup 5299.2 ps, hold 29.7 ps
    flat-timing: PASS shift FF setup 5587.1 ps, hold 7.6 ps
    scan-shift: PASS 36 chains of 99 to 836 flops shifted through whelk_atu with the traced length and inversion
    reset-known: PASS 16 control outputs of whelk_atu (netlist) known for 64 cycles after reset
    clock-tree: PASS atu_slice core_clk: 6202 registers, insertion 147 to 203 ps (mean 185), spread 57 ps
    clock-tree: PASS whelk_atu core_clk: 27320 registers (4 blocks), insertion 382 to 498 ps (mean 471), spread 116 ps
    cell-count: FAIL 95,818 placed cells (4 x 20,835 atu_slice + 12,478 whelk_atu), -1,182 against 97,000 (tolerance 1,100)

``make signoff`` stopped at the cell count, so the IR split, the SLVT check
of every netlist, DEF and GDS, and the risk slack tables were run afterwards
on the same build (``make check-ir check-slvt-levels risk-slack``): the
block drops 1.30% of its 2% (slice 0.24%, top 1.06%), no SLVT cell is in any
of them, and the risk tables stand in the plan.

The cell count misses its tolerance by 82 cells. The top's placed count fell
from 13,020 to 12,478 with the new floorplan, which needs fewer repair
buffers at placement, while the slice kept its 20,835. NUM_WINDOWS stays at
18, because the slice's outline is locked for 18 windows, so the check keeps
failing and ``make signoff`` ends with it.

Hand-off
--------

``make handoff`` took 16 s and wrote 15 files a level under
``build/handoff``: GDS, LEF, Liberty at SS, TT and FF with the mean
insertion beside each, the netlist with and without supply pins, SPEF, the
SDC of func and shift as timed, the pin order file and a README, with a
manifest that lists each file's SHA-256, the commit and the sign-off run::

    handoff: PASS atu_slice, 15 files, sign-off PASS, commit 35343e360aeb (dirty)
    handoff: PASS whelk_atu, 15 files, sign-off PASS, commit 35343e360aeb (dirty)

First attempt
-------------

The first clean run, at commit c5062ef, ended with the slice in SIGNOFF PASS
and the top in SIGNOFF FAIL with 27 checks passed::

    fail other/core_rst_n#2: core_rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
    fail hold/func/FF: -0.001532 ns (at least 0), ing3_hdr[38] to u_slice3/ing_hdr[38]; 3 of 6766 endpoints miss

Shift mode now holds both resets released, so the shift-mode reset crossing
entry had nothing left to match, and it was removed. The header-input nets
take no hold buffers after the top's tree stage, and extraction showed three
ends 1.5 ps short. The ECO stage now mends such misses with a 5 ps margin on
extracted wires. Two earlier starts were stopped before the top's sign-off:
one when the layout tool's own options moved into its hooks, and one because
the top's sign-off target did not pass the record flag on.

Not checked
-----------

The SRAM views are typical only, so every path through a bank is an
estimate. The kit has no antenna rules. DRC ran on a sample of the deck's
windows, as the sign-off command does at this size. The slice's boundary
minimums are not all met by the top's side in this run, which flat timing
covers (see `boundary minimums`_).

.. _boundary minimums: boundary_minimums.rst
