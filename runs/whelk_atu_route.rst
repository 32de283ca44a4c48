whelk_atu routing
=================

The top was taken from placement through its own clock tree stage, global
and detailed route, an ECO stage on extracted wires and the finish, then
streamed with the slice's GDS merged in. Runs a to d used the slice as
routed at its 119.286 x 115.02 um outline (20 windows), and run e the slice
at 18 windows, built in the same make call. The picture is run e.

.. image:: whelk_atu_routed.png
   :width: 600

Clock trees
-----------

The tree builder takes the slices' own insertion from their timing model
(its clock tree paths), so it delivers the slice clock pins about 200 ps ahead
of the top's registers without help. Two trims follow, each a chain of BUFx12f
delay buffers added one at a time until the gap at SS is under half a stage:

- axi_clk, whose tree of 101 registers at the west pins ends about 350 ps
  ahead of core_clk, gets 21 buffers at its root in run c (23 in run e).
- Each slice pin gets two or three buffers, because the builder aims the pin
  at the latest register inside and leaves the mean 20 to 40 ps early.

On extracted wires the long core tree reads about 8% faster than its estimate
and the short delay chain does not, so axi_clk came out 20 to 80 ps late. The
ECO stage measures the gap again on extracted wires and takes buffers off the
axi chain (one in run c, two in run e). Arrivals of run c on extracted
wires, late at SS and early at FF (ps), before the ECO:

==============================  =========  =========
Registers                       SS         FF
==============================  =========  =========
top, core_clk (2,512)           461 - 487  240 - 253
top, axi_clk (101)              501 - 504  259 - 263
inside each slice, flat run     490 - 527  264 - 292
directory banks                 474 - 479  248 - 249
==============================  =========  =========

In run d sign-off counted only the top's own registers: latency 458 ps, skew
21 ps, port skew 9 ps, clock slew 37 ps.

Causes and fixes
----------------

In the table of runs, run a is the first global route, run b the route with
the keep-outs and the router's crosstalk buffering, run c the flow as
committed, and run d its sign-off.

*Overflow in the west strip.* The first global route stopped with 804 tracks
of overflow, almost all of it upright in the 6 um strip between the die edge
and slice 0. The placer had put 272 register port cells there, and their
wires climbed to the north strip. Soft keep-outs over the strips beside and
between the slices cleared it::

    [ERROR GRT-0116] Global routing finished with congestion.

*Buffering against crosstalk.* The router's repair after global route then
added 6,546 buffers on 5,513 nets "into or over blocks that need sharper
edges", and setup fell from -11.7 to -436.7 ps. No limit asks for this, so a
hook of the layout tool turns those cures off for the top (see the tool
notes). The same repair then added 14 buffers.

*Reset removal in scan shift.* The flow repaired functional mode only. Flat
timing in shift mode failed by 117 ps at SS on the removal checks of the
reset synchronizers, whose reset port paths are a single buffer. The tree
stage now repairs hold in shift mode in a session of its own and keeps those
cells from later repairs (44 to 121 cells). The first attempt padded every
narrow hold end too, which put buffers on the header inputs and cost 18 ps
of functional setup, so shift mode now mends only true misses.

*Header inputs in flat timing.* Flat timing counts the port budgets from the
mean of every register, the slices' included, and read egr2_ready 9 ps short
where the top alone read +12 ps. The path is a port buffer and one hold
buffer::

    720.0 1221.4 ^ input external delay
     31.5 1280.5 ^ input5/Y (BUFx6f_ASAP7_75t_L)
     32.5 1313.0 ^ hold10066/Y (BUFx2_ASAP7_75t_R)
    ...
          -9.0   slack (VIOLATED)

Repairs now keep 20 ps of setup in hand, also while mending hold.

Figures of run c (20 windows)
-----------------------------

Timing of the flow at SS (setup) and FF (hold), on the slice model:

=============================  ========  ========  =========  ============
Stage                          WNS (ps)  TNS (ps)  Hold (ps)  Time
=============================  ========  ========  =========  ============
7_place (ideal clocks)         +60.7     0         +31.1      40 s
8_cts after repair             +12.2     0         +10.0      30 s
9_global_route before repair   -77.2     -1,064    -16.6
9_global_route after repair    -8.7      -13.5     +1.1       25 s
10_route, extracted            +33.0     0         -3.0       20 s
final, after ECO, extracted    +23.6     0         +6.9       40 s, 12 s
=============================  ========  ========  =========  ============

Global route ended with 986 tracks of overflow on 859 gcell edges and none
short of tracks. The detailed route had no violations, 447,178 um of wire and
183,035 vias. The top holds 14,846 standard cells (2,061 um2), of them 2,285
hold buffers, 203 clock buffers and 29 delay buffers, in a die of 525.80 x
178.74 um at 65%. The GDS merge takes about a minute and flat timing 50 s for
its four runs.

Flat timing (the top's and every slice's netlist and SPEF, top constraints):

=======  ======  =========  ========  ==========================
Mode     Corner  Setup      Hold      Tightest
=======  ======  =========  ========  ==========================
func     SS      +3.9 ps    +33.0 ps  header_in (ing3 in +1.0)
func     FF      +179.1 ps  +8.7 ps   header_in hold
shift    SS      +5.0 ns    +33.0 ps
shift    FF      +5.5 ns    +8.7 ps
=======  ======  =========  ========  ==========================

Header port groups at SS, worst of the four ports: ingress inputs +1.0 ps,
ingress ready +39.0 ps, egress ready +13.6 ps, egress outputs +54.0 ps.

Run e: 18 windows
-----------------

Run e is the top rebuilt from an empty build folder on the slice at 18
windows (118.044 x 113.67 um, see `atu_slice window count`_). The die follows
from the slice's abstract and is 521.964 x 177.39 um, with the slices at a
pitch of 130.032 um and 11.988 um channels. The top holds 13,020 placed cells
and 15,261 after routing, without fill and taps. No setting changed from run
c. The ECO found axi_clk 40 ps late on its chain of 23 delay stages and took
two off.

=============================  ========  ========  =========
Stage                          WNS (ps)  TNS (ps)  Hold (ps)
=============================  ========  ========  =========
8_cts after repair             +17.3     0         +10.0
9_global_route before repair   -79.0     -821.6
9_global_route after repair    +9.7      0         +9.9
final, after ECO, extracted    +26.4     0         +4.2
=============================  ========  ========  =========

Flat timing, with the top's and every slice's netlist and parasitics:

=======  ======  ===========  ========
Mode     Corner  Setup        Hold
=======  ======  ===========  ========
func     SS      +6.3 ps      +29.8 ps
func     FF      +172.3 ps    +10.1 ps
shift    SS      +5,065.6 ps  +28.7 ps
shift    FF      +5,503.9 ps  +10.1 ps
=======  ======  ===========  ========

By path group at SS the flat run reads the header inputs at +6.3 ps, header
outputs +40.0, crossbar +106.8, response +135.1 and configuration +615.0 ps.
By port, the ingress inputs read +6.3 to +6.9 ps, ingress ready +57.7 to
+101.6, egress ready +15.8 to +32.6 and egress outputs +40.0 to +67.9 ps.
The flat runs' clock arrivals after the ECO (ps):

==================================  ===============  ===============
Registers                           SS, late         FF, early
==================================  ===============  ===============
top, core_clk (2,512)               461 - 493, 476   242 - 264, 252
u_slice0 (6,202)                    476 - 514, 490   253 - 272, 259
u_slice1                            490 - 529, 504   258 - 276, 264
u_slice2                            480 - 519, 494   253 - 272, 260
u_slice3                            489 - 528, 503   260 - 279, 267
top, axi_clk (101)                  483 - 487, 484   250 - 254, 251
==================================  ===============  ===============

The second figure of each cell is the mean. The stitch put 835, 835 and 836
flops on the top's core_clk chains and 99 on its axi_clk chain, and each
slice has chains of 774 or 775 flops.

*Overflow.* Global route ended with 1,329 tracks of overflow on 1,024 gcell
edges, and 1,162 on 937 edges after the repair, all of it against the
capacity left by the layer adjustments. Every one of those edges still had
free tracks. The tightest area, at (180.1, 140.2) um, needed 106% of what
detailed routing can fill, and 0.3% of the die was above 100%.

Almost all of it is horizontal, on M2, in the north strip just above the
slices (y = 115 to 150 um) and in four places: x = 30 to 40 um, where the
register port's band meets slice 0's configuration pins, and above the
configuration pins of slices 1, 2 and 3 (x = 160, 260 and 390 um). The cells
there are the repair's buffers on the configuration bus (221 of them near
slice 0) and hold buffers on the paths from the slices' configuration
outputs into the stage registers (252 near slice 1). The detailed route
cleared its 1,184 first-pass violations to 0 in eight passes.

We judged one change at global route. A placement density of 0.50 in place
of 0.60 halved the overflow but cost setup:

===============================  ============  ============
Global route, after repair       Density 0.60  Density 0.50
===============================  ============  ============
Overflow (tracks)                1,162         558
Setup at SS (ps)                 +9.7          -17.8
Hold at FF (ps)                  +9.9          +0.9
===============================  ============  ============

Routability-driven placement changed nothing, because its own estimate saw
no congestion. We kept run c's settings and routed with the overflow, which
breaks our rule of starting the detailed route only without overflow. The
cause, hold and repair buffers crowded at the configuration pins, is open;
spreading the slices' configuration pins, or giving the stage registers a
later clock so that the slice's early outputs need no hold padding, are the
fixes that the data points to.

Sign-off of run d (20 windows)
------------------------------

The whole run took 68 minutes with -j 4 and gave SIGNOFF FAIL with 26 checks
passed. Setup +21.5 ps (func SS), hold +6.7 ps (shift FF), DRC and router
clean, LVS, IR drop 0.61%, power 22.8 mW. The four failures are not in the
layout:

=========  ================================================================
Check      Cause
=========  ================================================================
structure  s_axil_araddr[1:0] and s_axil_awaddr[1:0] are unread and not
           listed under [[allow]]
crossings  core_rst_n is traced into the slices' core_rst_n pins, which are
           no flip-flops at the top
levels     no run of the slice's own has judged this GDS (the slice's last
           recorded run failed gatesim)
record     runs/signoff.csv had no row for whelk_atu then
=========  ================================================================

The first three were fixed with an [[allow]] entry, a crossing entry for the
synchronized reset into the slices' registered reset pins, and a passing
slice run. Sign-off at 18 windows is in `whelk_atu sign-off`_.

Run f: the overflow at its cause
--------------------------------

Run f is the top on the slice with the new tree and boundary minimums (see
`atu_slice clock tree`_ and `boundary minimums`_), with every stage on
estimates that foretell extraction. Each try below rebuilt the top from its
floorplan. Overflow is that of the global route stage against the derated
capacity, and setup and hold are those of the finished top, extracted. Tries
f1 and f2 were taken before the trims aimed at the slice's mean arrival, the
rest after.

Hold buffers first. In run e the top held 2,887 hold buffers, most of them
padding for the estimates at global route, where the top's long clock
branches read later than after extraction:

===========================================  ======  ======
Hold buffers, by where the chain leads        Run e   Run f
===========================================  ======  ======
slices' cfg_rdata to the stage registers      670     375
slices' cfg_err_addr to the stage registers   354     33
header inputs to the slices' pins             858     272
top register to top register                  386     402
other                                         619     230
total                                         2,887   1,312
===========================================  ======  ======

With estimates from the extraction rules, hold at global route read +4.4 ps
before repair instead of -15.3 ps, and the slices' means after the trims met
the top's within a few ps at both corners, since the trims now aim at the
slice's own mean arrival rather than the middle of its earliest and latest.
That took the overflow from 1,329 to 889 tracks, but its place stayed.

The congestion map put it in walls one or two gcells wide across the north
strip, on M2 and M4: at x = 28 to 36 um over y = 116 to 148 um, which is the
east edge of the register port's band, and at the east edges of the stage
bands of slices 1 to 3. Every bank blocks M1 to M4 over 42 of the strip's
58.3 um, so east-west wires pass under it in 16 um of rows. The register
port's band held the register file, whose buses reach all four stages and the
four directory banks, and its cells piled against the band's east edge. The
stage bands ended 16 um west of their banks, which stood over the east half
of their slice's configuration pins, so half of each stage's registers piled
against that edge too.

================================================  ========  ===============  ======
Try                                               Overflow  Setup (ps)       Hold
                                                  (tracks)                   (ps)
================================================  ========  ===============  ======
f0  as run e, on the new slice and estimates      889       +15.2            +4.0
f1  slice north pins 5 tracks apart, not 4        1,129     -44.2            n/a
f2  stage bands up to their banks' edges          14,701    global route     n/a
                                                            stopped
f3  north strip 6.48 um taller                    913       +32.5            n/a
f4  register file free of the west band           1,050     +26.6            n/a
f5  banks east of the configuration pins          1,207     +25.4            n/a
f6  f4 and f5                                     569       +20.6            n/a
f7  f6, register file and error log in a band     8,946     global route
    between banks 1 and 2                                   stopped
f8  f6, stage bands removed                       1,340     +26.7            n/a
f9  f6, north strip 6.48 um taller                541       +17.6            n/a
================================================  ========  ===============  ======

Spreading the slice's pins (f1) moved the egress pins away from their top
pins and cost setup. A taller strip (f3, f9) widened the rows under the
banks, but gained little and costs 3.7% of the die. What worked was
removing both walls at once (f6): each bank now stands east of its slice's
configuration pins, beyond the 16 um kept for its logic, so the stage above
those pins covers all of them, and the register file is placed free, between
the stages and banks that it feeds. The overflow fell to 569 tracks, and to
544 in the release run with the slice's final tree. It now sits beside banks
0 and 1 and at the west ends of the stage bands. Holding the register file in
a band of its own (f7) or freeing the stages (f8) made it worse.

The overflow was not closed in run f. The top was routed with it, which broke our rule of
starting the detailed route only without overflow, and the item stood in signoff/pending. The
detailed route ended clean in every run. Run g took the next steps, chained read returns and a
new floorplan for the north strip (`whelk_atu north strip`_).

.. _boundary minimums: boundary_minimums.rst
.. _whelk_atu north strip: whelk_atu_north_strip.rst
.. _atu_slice clock tree: atu_slice_clock_tree.rst

Not checked
-----------

In run d, hold after the ECO rested on 2,285 hold buffers (2,887 in run e), many of them padding that the
router adds to ends that meet narrowly. The ECO's repair runs on the extracted
wires of unchanged nets and estimates for the changed ones.

.. _atu_slice window count: atu_slice_window_count.rst
.. _whelk_atu sign-off: whelk_atu_signoff.rst
