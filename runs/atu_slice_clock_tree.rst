atu_slice clock tree
====================

The clock tree stage (``make cts-slice``) builds core_clk's tree on the placed
slice and repairs setup at SS and hold at FF in one session, with the port
budgets counted from the built tree. The figures below are the stage's own,
with wires estimated from the placement.

Result
------

On the slice at 20 windows (119.29 x 115.02 um) the tree has 313 buffers in
seven levels, 262 of them leaves, with BUFx12f at the root. The tree builder
reports a latency of 198.5 to 207.2 ps, 8.7 ps of skew, 43.3 ps of slew at
the worst register and 17,778 um of wire, and warns that core_clk reaches a
clock gate 109.9 ps before its last register.

After repair the stage reports +5.9 ps of setup slack at SS and +10.0 ps of
hold slack at FF. Hold took 1,111 buffers. About 690 of them sit behind input
ports, whose earliest arrival is the mean clock arrival with no delay outside,
and about 380 between registers. A sign-off run of that routed slice (see `atu_slice sign-off`_) measured
215 ps of mean latency at SS, 27.5 ps of skew and 15.8 ps of port skew. At
18 windows the stage gives 192.0 to 201.8 ps of latency, and sign-off run 5
reads 207 ps and 33.8 ps of skew.

What the stage does beyond the stock tree
-----------------------------------------

Each step was tried on the placed slice, and the table gives the stage's
figures after it. The first two rows were taken on an earlier placement (21
windows) and the rest on the next one, so rows are comparable only in
sequence.

=====================================================================  ==============  =============  ============
Step                                                                   SS setup (ps)   FF hold (ps)   Hold buffers
=====================================================================  ==============  =============  ============
Bank clock pins hung on the nearest register leaf                      -17.2           +10.0          1,022
Each bank clock on a buffer of its own from the leaf's parent net      -1.4            +6.0           895
Tree kept with a 30 ps skew limit before repair (next placement)       +6.9            +2.0           899
Buffer on every port                                                   -6.3            +3.6           840
Clock gates with a failing enable clocked one buffer later             +3.3            +9.2           945
The same for enables with less than 15 ps                              +6.8            +10.0          1,004
=====================================================================  ==============  =============  ============

The tree builder would give the four leaf banks a tree of their own, so their
clock pins are taken off before the tree is built. Hung straight on a leaf,
the bank clock loaded that leaf and arrived anywhere from 107 ps (FF) to
280 ps (SS) against about 210 ps at the registers, and the registers on that
leaf were slowed with it. A buffer of its own, fed from the parent of the
nearest register leaf, brings the banks within about 40 ps of the registers.

After that hand edit the repair leaves the tree alone, and says so. Running
``clock_tree_synthesis -keep_tree -max_skew`` once more lets repair move the
leaves a little again. The global route stage does the same.

Sign-off wants a buffer at every port that switches, and the first routed run
failed with 50 ports wired straight to logic. Port buffers cost about 13 ps on
the paths from egr_ready and cfg_valid into clock gate enables. A clock gate
sits about 110 ps ahead of its registers in the tree, so those enables have
that much less time than a register input. The stage now finds every gate
enable with less than 15 ps of setup slack and puts one BUFx4f in front of the
gate's clock pin. Five gates got one at 20 windows (u_egress slots and
egress register, u_config write data).

Insertion against the plan's budget
-----------------------------------

The project's clock tree check read 227 ps of mean insertion at SS on the
routed slice at 18 windows, against the plan's 150 ps. The tree had six or
seven buffers between the clock pin and most registers: a root buffer with
one load, two levels of fanout ten, a level of padding buffers with one load
each, which balance the plain branches against the gated ones, and the
leaves. A gated register sat behind its gate and two more buffer levels, so
the gate was clocked about 110 ps ahead of its registers (the tree builder
warned of this), and the plain branches were padded to match. The pin itself
took 24 ps, because the constraints drive it with the BUFx2 that they give
every input, whose 53 ps slew also slows the root buffer.

We tried the tree builder's options on the placed slice (``make cts-slice``
on the same placement, figures of the stage on estimated wires). Mean is the
late arrival at SS over all 6,202 register and SRAM clock pins; the builder's
own latency leaves the pin out.

=====  ==============================================  =========  =========  =======  ======  =====
Try    Change                                           Latency    Mean       Buffers  Setup   Hold
                                                        (ps)       (ps)                (ps)    bufs
=====  ==============================================  =========  =========  =======  ======  =====
base   tree as in sign-off run 5                        192 - 202  231        297      +1.4    1,096
a      sink clusters of 50 within 40 um                 189 - 203  229        307      -1.2    1,094
b      a, with only BUFx12f, BUFx16f and BUFx24         200 - 213  241        279      -21.9   1,148
c      b, with clock gates copied to their groups       203 - 212  242        112      +6.3    886
d      clock pin driven by a BUFx8, as the top does     169 - 184  194        293      +7.9    1,107
e      c, with the pin driven by a BUFx8                167 - 179  188        186      +5.0    1,084
f      d, with clock gates copied                       166 - 180  187        238      +8.9    812
g      f, with a 30 ps slew aim                         176 - 191  200        404      -29.4   809
h      f, with sink clusters of 40                      163 - 178  185        226      +6.1    796
i      f, with inverters in the tree                    170 - 180  189        204      +9.3    809
j      f, without the late-gate buffers                 166 - 180  187        238      +9.8    778
=====  ==============================================  =========  =========  =======  ======  =====

Larger clusters and larger cells cut levels but slowed each stage by as much,
so the latency stayed. Two changes moved it. The top drives each slice clock
pin from a BUFx12f of its own tree, so the slice's constraints now drive the
pin with a BUFx8, the largest that sign-off allows a port (d). Copying each
clock gate to its register groups (f) lets every copy drive its registers
directly. The tree then has five levels to every register, a gate sits one
stage ahead of its registers, and no enable needs the late-gate buffer, which
the stage no longer inserts (j). Try j is the stage as it stands. Routed and
extracted, the check reads 184 ps of mean insertion, 147 to 202 ps, against
227 ps before.

Five stages of BUFx12f-class cells at SS take about 30 ps each with their
wires, which puts a tree for 6,200 sinks in a 118 um block near 150 ps at
best, and larger or faster cells did not help. The budget was therefore derived
again from what the top's tree needs (see the plan, Timing budgets), and it
is now 200 ps.

Not checked
-----------

Skew and latency are the tree builder's and sign-off's figures. Flat timing
of the top with every slice's netlist, which checks the insertion that the
top sees in the slice's timing views, is in `whelk_atu routing`_, run e.

.. _whelk_atu routing: whelk_atu_route.rst

.. _atu_slice sign-off: atu_slice_signoff.rst
