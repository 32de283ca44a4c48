whelk_atu north strip (run g)
=============================

Run g takes the top's global-route overflow after the repair on the routes from 867 tracks in
release 1.0 (544 after the first route) down to 2. It changes the top's RTL, its floorplan and
one step of the flow, and leaves the slice as it was. Every try below rebuilt the top from
synthesis or from its floorplan on the release slice, and each figure is that of the global
route stage, with overflow against the derated capacity and setup at SS and hold at FF on the
routes. The picture is the routed top of release 1.1, which is this floorplan.

.. image:: whelk_atu_routed.png
   :width: 600

Where the overflow came from
----------------------------

We counted the nets that cross vertical cuts through the north strip in the release layout.
About 880 nets cross each cut between slices 1 and 2, and the overflow report put 500 of its 867
congested gcells in a 40 um square at bank 1's west edge, with another 226 at the east edge of
the register port's band. Three things met there.

*Converging buses.* The register file took four 64-bit read buses from the stages of the
configuration bus and four from the banks, and the error log four 62-bit drop addresses. Every
one of those 760 wires ended at the register file or the error log.

*Full-height bands.* The layout tool keeps every cell that is not a member out of a placement
band, and the bands of the four stages and the register port covered the strip's full height.
They left the crossbar, register file and error log only the space around the banks, so that
cluster sat across bank 1, and its own wires ran under the bank in the 16 um of rows left there.

*Cells pushed to band edges.* The inverters behind the stage registers' QN outputs and the
repair's buffers are no members of a band. In each stage band they stood in one column along
the band's west edge, and every wire from a stage register to its slice pin went through that
column::

    _01630_: _09415_/A (400,120)  g_stage[3]...cfg_wdata[5]/QN (399,121)
    _04461_: u_slice3/cfg_wdata[6] (397,4)  _09416_/Y (399,121)

Fixes
-----

Overflow is given in tracks after the first global route and after the repair on the routes,
setup and hold after the repair. A dash marks a figure that was not kept.

=================================================================  ======  ======  =====  =====
Step                                                               First   After   Setup  Hold
                                                                   route   repair  (ps)   (ps)
=================================================================  ======  ======  =====  =====
release 1.0                                                        544     867     +10.9  +4.6
g1  read data and drop addresses on one chain to slice 0's stage   449     -       -      -
g5  two half chains meeting at the register file (review case      840     -       +9.2   +11.5
    15), stage bands 10.8 um high, AXI front end in a west column
g7  g5 and soft keep-outs under the banks                          359     -       +10.9  +0.8
g8  g7 and stage bands 21.6 um high                                56      -       +2.3   +5.7
g13 g8, banks 1 and 2 at the outer ends of their slices, repair    8       7       +11.2  +2.0
    buffers joining the band they stand in
g15 bands end under the banks, logic fed only by a band's          48      33      +12.7  +12.8
    registers joins the band
g17 g15 and a north strip of 64.8 um in place of 58.32 um          4       4       +11.0  +11.7
g24 g17, every bank over the east end of its slice, soft           5       2       +21.5  +11.5
    keep-outs along the banks' pins
=================================================================  ======  ======  =====  =====

The chains (design plan, Units) take the converging buses off the strip. In the first draft
every chain ran to slice 0's stage, and the review showed that a read on slice 3 then crossed
the strip twice, so two half chains now meet at the register file. With the bands only as high
as the rows under the banks, the crossbar, register file and error log have the whole upper
strip. The keep-outs under the banks stop that cluster from standing across a bank. The bands
take in the logic that only their registers feed, and the repair's buffers join the band they
stand in (the flow's legalization step), so nothing lines a band's edge. A taller strip gives
the bands and the wires that pass a bank 22.5 um of rows in place of 16 um, for 3.7% more die.
Last, each bank stands over the east end of its slice, where the slice has no pins, so no bank
stands over the configuration, directory or egress pins, and none in the middle of the strip.

Tries that did not help: bands fenced around each bank's own logic (13,121 tracks, the fence
took the rows that the egress buffers need), no stage bands at all (1,257), stage bands 32.4 um
high (762), bands over the configuration pins only (944 and 16), bank 0 at the west end (65),
a placement density of 0.55 (4), a strip of 66.96 um (5), 4.32 um of keep-out along the bank
pins (14), and rows kept free above the slices' pins (3). From about 60 tracks down, one
setting moves the figure by a few tracks either way, so we stopped changing settings there.

Result
------

Try g24 routes with 355,292 um of wire against 458,745 um in release 1.0, and the detailed route
ends with no violations. The top holds 13,112 standard cells after routing, 1,067 of them hold
buffers (1,439 in release 1.0). After the ECO the top reads setup +22.4 ps at SS and hold
+11.4 ps at FF. Flat timing:

=======  ======  ===========  ========
Mode     Corner  Setup        Hold
=======  ======  ===========  ========
func     SS      +11.3 ps     +29.7 ps
func     FF      +175.7 ps    +9.9 ps
shift    SS      +5,339.2 ps  +29.7 ps
shift    FF      +5,635.9 ps  +7.6 ps
=======  ======  ===========  ========

Flat timing of g24 put two boundary groups below the slice's minimums, the reset input of
u_slice0 (44.6 ps at FF against 65) and the configuration outputs (-22.2 ps at SS against -10),
so both minimums were derived again (design plan, Minimum delays at the slice boundary). With
the rebuilt slice the same floorplan reads 9 tracks after the first route and 7 after the repair,
and that build is release 1.1 (`release 1.1 record`_).

Two more tries ran on the release 1.1 build. One site of padding beside every cell of the top
read 6 tracks after the first route and 4 after the repair, with hold at FF down to +0.1 ps on
the routes, and routability-driven placement changed nothing (9 and 7), because its estimate
sees no congestion at this level.

The overflow is not closed. Every remaining edge is one track over the derated capacity and has
free tracks. They sit in a stage band's lowest rows, just above the slice pins, where the stage
registers, their wires to the pins and the write data broadcast to the other stages meet, and in
the rows under bank 1. The item stays in signoff/pending.

Run h later found the causes of the last tracks and closed them (`whelk_atu band rows`_).

.. _release 1.1 record: release_1_1.rst
.. _whelk_atu band rows: whelk_atu_band_rows.rst
