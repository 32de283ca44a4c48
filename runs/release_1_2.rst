Release 1.2
===========

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
555229f with an empty build folder. It started at 07:21 and ended at 08:08, 48 minutes in all,
most of it the top's sign-off run (about 36 minutes with -j 4) and the slice's (about 8 minutes
with -j 8). ``make handoff`` then ran in the same checkout at the same commit, and the routed
pictures were drawn from the same build.

.. image:: whelk_atu_routed.png
   :width: 600

.. image:: atu_slice_routed.png
   :width: 300

Release 1.2 changes the top's floorplan in the north strip and stops the flow at global route on
any overflow (the whelk_atu band rows record). The RTL and the constraints are those of release
1.1, the slice's flow differs only in that stop, and the slice's layout comes out byte for byte
the same.

Verdicts
--------

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's levels check links the slice's run by the hash of the slice GDS merged into the top
(cfa373e4..., as in release 1.1). Both runs wrote their figures to ``runs/signoff.csv``, which is
why the manifests call the tree dirty.

The top's global route stage printed::

    global route overflow: 0 tracks after the first route, 0 after the repair

==============================  =============  =====================  =====================
Figure                          atu_slice      whelk_atu              whelk_atu, release 1.1
==============================  =============  =====================  =====================
Setup at SS                     +12.7 ps       +24.8 ps               +28.2 ps
Hold at FF, func and shift      +9.4 ps        +9.7 and +9.2 ps       +10.1 and +10.0 ps
Mean clock latency at SS        168.5 ps       404.5 ps               418.2 ps
Clock skew at SS                15.3 ps        35.8 ps                30.8 ps
Static IR drop                  0.24%          1.06%                  1.06%
Power on the workload, TT       23.46 mW       116.42 mW              116.50 mW
DRC and router violations       0 and 0        0 and 0                0 and 0
Global-route overflow           0              0 and 0 tracks         9 and 7 tracks
Routed wire                     196,870 um     367,660 um             363,651 um
Hold buffers, routed            1,412          1,053                  1,220
==============================  =============  =====================  =====================

The slice's worst setup path runs from cfg_valid into the enable of a copy of the write data's
clock gate in u_config (+12.7 ps), and its worst hold path is a scan link in the egress queue
(+9.4 ps), as in release 1.1. The top's worst setup path is ing2_hdr[62] into u_slice2
(+24.8 ps), and its worst hold paths are ing3_valid into u_slice3 in both modes (+9.7 ps in
func, +9.2 ps in shift). The flow's own finish stage reads the top at +27.0 ps setup and +11.1 ps
hold.

Project checks
--------------

::

    flat-timing: PASS func SS setup 13.8 ps, hold 30.2 ps
    flat-timing: PASS func FF setup 175.2 ps, hold 9.6 ps
    flat-timing: PASS shift SS setup 5327.0 ps, hold 30.2 ps
    flat-timing: PASS shift FF setup 5641.8 ps, hold 9.6 ps
    scan-shift: PASS 36 chains of 99 to 836 flops shifted through whelk_atu with the traced length and inversion
    reset-known: PASS 16 control outputs of whelk_atu (netlist) known for 64 cycles after reset
    clock-tree: PASS atu_slice core_clk: 6202 registers, insertion 147 to 204 ps (mean 185), spread 56 ps
    clock-tree: PASS whelk_atu core_clk: 27320 registers (4 blocks), insertion 353 to 472 ps (mean 446), spread 119 ps; axi_clk: 101 registers, insertion 370 to 428 ps (mean 427), spread 58 ps
    cell-count: PASS 95,993 placed cells (4 x 20,835 atu_slice + 12,653 whelk_atu), -1,007 against 97,000 (tolerance 1,100)
    ir-split: PASS 1.30% static drop in all (atu_slice 0.24%, whelk_atu 1.06%), limit 2%

The slice's scan shift and known-reset checks passed as well, the SLVT check found no SLVT cell
in any netlist, DEF or GDS of either level, and ``make signoff`` ended with the risk slack tables,
which stand in the plan. Every check passed, so the run ended without a failure.

The worst flat setup path is ing3_valid into the gate of u_slice3's skid register (+13.5 ps in
the risk table, +13.8 ps for the group), 4.6 ps less than in release 1.1.

Misses and thin margins
-----------------------

*Cell count.* The top places 12,653 cells, 372 fewer than in release 1.1, because its repair
added fewer buffers on the new floorplan. The block is 1,007 under 97,000 against a tolerance of
1,100, so only 93 cells remain before the check fails.

*Two boundary groups of slice 1.* Flat timing measures the minimum side of every slice boundary
group against the slice's budgets (design plan, Minimum delays at the slice boundary). At SS two
groups of u_slice1 fall outside them: the configuration outputs at -31.5 ps against -30 and the
egress outputs at -3.5 ps against 0. Both come from the clock. On the extracted wires u_slice1's
registers see the clock at a mean of 426 ps at SS, 10 to 14 ps ahead of the other slices (436 to
440 ps) and about 8 ps ahead of the mean of all registers, from which flat timing counts the port
budgets; in release 1.1 the slice came last. The tree stage trims each slice pin with delay
buffers of about 17 ps until the gap is under half a buffer, and it judges the gap on estimated
wires: there it read slice 1 8 ps ahead of the top's registers and slice 0 6 ps behind, where
the extracted wires put slice 1 2 ps behind and slice 0 16 ps behind. The budgets allow 5 ps
for such changes. Flat timing, which times these paths with both sides'
layouts, meets hold in every mode and corner (+30.2 ps at SS, +9.6 ps at FF), and the same
groups read -15.2 ps and +3.0 ps at FF, so no path fails. The budget of the configuration
outputs needs deriving again, and the egress budget, which the top must keep, needs the slices'
trims judged again on the extracted wires, as the ECO stage already does for axi_clk.

*Global-route margin.* With the command rows starting at 11.88 um in place of 10.8 um, the same
flow left 3 tracks after the repair (the whelk_atu band rows record), so a small change to the
north strip can bring overflow back. The global route stage then stops the flow.

Hand-off
--------

``make handoff`` wrote 16 files a level under ``build/handoff``::

    handoff: PASS atu_slice, 16 files, sign-off PASS, commit 555229f23811 (dirty)
    handoff: PASS whelk_atu, 16 files, sign-off PASS, commit 555229f23811 (dirty)

Not checked
-----------

The SRAM views are typical only, so every path through a bank is an estimate. The kit has no
antenna rules. DRC ran on a sample of the deck's windows (36 of 144 in the slice, 202 of 1,007
in the top), as the sign-off command does at this size. The SRAM cells in the GDS are empty, so
DRC and LVS treat the banks as black boxes with their LEF pins.
