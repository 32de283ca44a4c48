Release 1.6
===========

Release 1.6 is a new base of both levels whose RTL carries release 1.5's saturating drop counters
(the release 1.5 patches applied to ``rtl/``, ``model/`` and ``tb/``, whose bench files now equal
the locked copies), laid out again with power taken out of it (design plan, Release 1.6). This
record gives the baseline, the development runs that shaped the release, then the release run.

Baseline
--------

The power report (``make power-report``) read release 1.5's release build: its slice, the fixed
top, and the activity of both sign-off runs. Its output is ``runs/power/release_1_5/``. The flat
block drew 67.55 mW on the workload at TT, 51.15 mW of it in the SRAM model, so 16.41 mW outside
the banks; its standard cells leaked 502.3 uW at SS 0.63 V 100 C, 286.7 uW of it in LVT cells.
Sign-off gave 23.53 mW for the slice and 117.08 mW for the block. These are the figures that the
targets in the plan count from.

Development runs
----------------

The runs below shaped the release, in the order they were made, on the new RTL. Slice runs were
judged on the routed slice's setup at SS on the flow's own extraction, on sign-off's power figure
where a sign-off run was made, and on the standard-cell leakage at SS 100 C that the power
report's method gives (release 1.5: 113.1 uW a slice). Top runs were judged at global route and,
once the slice was settled, by flat timing.

Clock tree of the slice, on release 1.5's placed slice at the tree stage (clock power is the tree
stage's estimate, against c0):

===  ==========================================  ===============  ==========================
Run  Change                                      Latency at SS    Result
===  ==========================================  ===============  ==========================
c0   as release 1.5                              167.6 to 184.0   222 tree buffers
c1   RVT leaf buffers and RVT gate copies        200.4 to 219.8   egr_ready into the egress
                                                                  slot gates -70.5 ps: an
                                                                  RVT gate sets up in 121.6
c2   the whole tree RVT                          245.4 to 257.7   -57.5 ps, over 200 ps
c3   leaf buffers BUFx6f only                    176.7 to 196.7   407 buffers, +2% power
c4   leaf buffers BUFx4f and BUFx6f              176.3 to 187.3   395 buffers, -1%
c5   no BUFx12f in the tree                      188.4 to 205.1   -5%, over 200 ps
c6   RVT leaf buffers                            172.3 to 189.2   152 of 200 RVT, -1%
===  ==========================================  ===============  ==========================

Mapping, recovery and clock gating of the slice:

===  ================================================  =======  ========  ========  ==========
Run  Change                                            Setup    Power     Leakage   Cells in
                                                       (ps)     (mW)      (uW)      the block
===  ================================================  =======  ========  ========  ==========
s1   mixed mapping, c6, threshold recovery             -5.0     n/a       n/a       n/a
s2   RVT mapping, c6, recovery                         +2.2     23.569    74.8      97,259
s3   s2 with clock gates on every enable set of 4      -16.9    23.428    n/a       n/a
     bits or more (156 gates, 539 after copying)
s4   s2 with gates on sets of 16 bits or more          +3.5     22.635    79.3      93,947
     (62 gates, 927 bits)
s5   s4 without gate copies in the tree                -30.0    22.364    n/a       n/a
s6   s4 with power recovery in the global route        +3.2     22.626    76.2      n/a
     stage (sizing, 10 ps over the floor)
s7   gates on the idle sets only (21 gates, 291        -8.2     23.123    80.2      96,131
     bits), c6
s8   s7 without RVT leaf buffers (c0)                  +2.1     23.193    82.4      96,131
===  ================================================  =======  ========  ========  ==========

Setup is the routed slice's worst slack on the flow's extraction (s4, s6 and s8 at sign-off), power
sign-off's figure (release 1.5: 23.53 mW), leakage the slice's standard cells at SS 100 C.

s1 mapped to RVT and LVT left 16,652 LVT cells after recovery; s2, mapped to RVT alone, left
10,660 and met setup, because the repairs took LVT only where paths needed it. s2 met the leakage
target on its own but not the power target: its registers still draw their clock pins' power every
cycle. Clock gating is the only measure that reaches that 45% of the logic's power. From 4 bits on
(s3) the tree builder copied the new gates 539 times, whose clock pins took most of the saving, and
enables from the registered ports missed by 17 ps. From 16 bits (s4) the slice saved 0.9 mW, but
each gated bit drops its enable multiplexer, and the block fell to 93,947 placed cells, 3,053 under
97,000, past the 1,100 that the cell check allows. Gating the sets that the workload leaves idle
(s7) kept 96,131 cells and saved 0.4 mW. Power recovery by sizing in the global route stage (s6)
saved 0.6 uW of leakage for 0.3 ps of setup and was not kept; a recovery tier of 8 ps took back more
swaps than it made.

s7 missed by 8.2 ps at the egress slot gates' enables. The new gates deepen the tree, and the RVT
leaf buffers make every register later; the port budgets count from the registers' mean, and the
egress gate copies stay early, so their enables from egr_ready lost 5 to 7 ps. Three tries that kept
the leaf buffers failed: the tree builder barred from RVT gates stopped copying them (setup -17.2
ps), gates made LVT after the tree changed the global route (1 track over), and LVT gate copies in
threshold recovery left -4.0 ps on an LVT gate with a longer enable, which the ECO took to -0.7 ps.
Options of the tree builder for late inputs and useful skew changed nothing. s8 keeps LVT leaf
buffers and met setup.

The top, its global route and flat timing:

===  ==============================================================  =====================
Run  Change                                                          Result
===  ==============================================================  =====================
t1   RVT mapping, release 1.5's adjustments                          -3.5 ps after the
                                                                     route's repair, 2
                                                                     tracks over
t2   mixed mapping, M2 at 0.45                                       +16.4 ps, no overflow
t3   s4's slice, new spares                                          4 tracks over at bank
                                                                     1's bottom corners
t4   t3 without the spares' AND-type cells                           no overflow
t5   t3 with one drop counter cluster and the AND-type cells         3 tracks over
t6   t3 with keep-outs 12 um wide at the banks' bottom corners       2 tracks over
t7   t3 with 200 rounds of rip-up, or timing off in the route,       2 to 4 tracks over
     or M2 at 0.4, or M4 at 0.1
t8   RVT leaf buffers at the top                                     5 tracks over, -0.1 ps
t9   s8's slice, RVT mapping, M2 0.45                                no overflow; flat setup
                                                                     -3.8 ps (ing1_valid
                                                                     into slice 1's input
                                                                     gate), slice 1's
                                                                     directory inputs 52.5 ps
                                                                     against 55
t10  t9 with the header-input logic kept out of recovery, the        3 tracks over, then
     directory budget at 45 ps                                       none with M6 at 0;
                                                                     slice 2's egress outputs
                                                                     -0.6 ps under their
                                                                     minimum
t11  t10 with the slice trims aimed 8 ps past the top's mean         flat timing passes; the
                                                                     top's egress ports -7.0
t12  t10 with the aim 4 ps past it                                   slice 1's ingress ready
                                                                     -1.7 ps under its
                                                                     minimum at FF
t13  t10 with the aim 5 ps past it and a sized last trim stage       flat timing passes, top
                                                                     +4.5 ps
===  ==============================================================  =====================

The global route of the top fails at the gcells that the banks' bottom edges half cover: M1 to M4
stop at the bank, and over it only M6 runs horizontally. The overflow came and went with small
changes elsewhere (t3 to t7): the release 1.4 settings held there with little margin. M6 with no
reserve gave those gcells the tracks that the route needed in every later run. Flat timing then
showed that the header groups leave each slice's clock a window about as wide as one trim stage
(t10 to t12), so the trims aim the middle of it and size their last stage (t13).

State of the release
--------------------

The release commit is 2293d8c. Its clean ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder, started at 10:05, signed off both levels: atu_slice SIGNOFF PASS (28 checks) and
whelk_atu SIGNOFF PASS (29 checks, setup +11.7 ps, hold +10.3 ps, power 115.72 mW against the
117.08 mW goal), flat timing passed in both modes at both corners (setup +0.5 ps, shift hold at FF
+8.9 ps), the cell count read 96,148, and the saturation runs passed; it was in its risk slack and
power report steps when this record was last written, and ``make handoff`` and the top's drc check
with another seed did not run. The figures below come from the build of the release run before it, at commit c80d850 with the top's ECO
stage of 2293d8c run on it (``make finish-top``, then sign-off's electrical and slack checks and
flat timing). The slice of that build is the one that 2293d8c builds (same inputs), and its
sign-off run ended in SIGNOFF PASS. The top's full sign-off ran once, on the top before the ECO
fix, and failed only electrical: the routed test_mode net gave slice 0's pin 347 ps of slew
against 311 ps, which the layout tool had read as 106 ps under the net's case analysis. The ECO
now repairs the test-enable nets with their case analysis lifted; on the fixed top, electrical
(13 of 13) and slack (39 of 39) pass. The top's other 27 checks, the hand-off and the drc check
with another seed at the top have not run on the fixed top, and the README says so.

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=19591 power_mw=23.193 setup_slack_ns=0.001991 hold_slack_ns=0.009463
    FAIL  electrical   (top before the ECO fix) worst u_slice0/test_mode 0.3468 ns (at most 0.3113)
    PASS  electrical   13 of 13 items passed      (top after it)
    PASS  slack        39 of 39 items passed
    flat-timing: PASS func SS setup 0.5 ps, hold 30.8 ps
    flat-timing: PASS func FF setup 175.0 ps, hold 9.3 ps
    flat-timing: PASS shift SS setup 5227.6 ps, hold 30.8 ps
    flat-timing: PASS shift FF setup 5597.3 ps, hold 8.9 ps
    cell-count: PASS 96,123 placed function cells (4 x 20,659 atu_slice + 13,487 whelk_atu)
    ir-split: PASS 1.28% static drop in all (atu_slice 0.22%, whelk_atu 1.07%), limit 2%
    drop-saturation: PASS; drop-saturation-base: PASS, release 1.4 refused; drop-saturation-gates: PASS
    power-report: PASS slice 13.274 mW, block 66.166 mW at TT on the workload
    PASS  drc (slice, --seed 17)  3 of 3 items passed, 356 s

The checks of ``make signoff`` (scan shift through all 36 chains, reset-known, clock trees, cell
count, IR split, SLVT, spares, saturation runs, risk slack, the power report and its bad case)
passed on the c80d850 build before the ECO fix; flat timing and the power report ran again after
it. CI passed 11 of 11 checks in 786 s on 97deb34; the later commits change the layout scripts and
documents, which CI does not build.

Power against the targets
-------------------------

From ``runs/power/release_1_6/`` against ``runs/power/release_1_5/`` (``compare.txt`` sets them
side by side):

==================================================  ===========  ===========  ==========  ========
Figure                                              Release 1.5  Release 1.6  Target      Result
==================================================  ===========  ===========  ==========  ========
Block standard-cell leakage, SS 0.63 V 100 C        502.3 uW     377.4 uW     351.6 uW    missed,
                                                                 (-24.9%)     (-30%)      see below
Block power on the workload, TT, outside the SRAMs  16.41 mW     15.03 mW     15.59 mW    met
                                                                 (-8.4%)      (-5%)
Sign-off's power figure, slice                      23.53 mW     23.19 mW     below       met
Sign-off's power figure, block                      117.08 mW    115.72 mW    below       met
==================================================  ===========  ===========  ==========  ========

The slice's standard cells leak 82.5 uW at SS (113.1 in release 1.5), 24.1 of it in LVT cells;
the top's own 47.5 uW (50.0). The register clock pins of the block draw 6.15 mW in place of 7.45,
the clock gates 0.55 mW in place of 0.42, the clock trees 6.49 mW in place of 6.63. By role the
other logic fell from 195.0 to 112.8 uW, the repair buffers from 59.8 to 42.7 uW, the port
buffers from 23.5 to 14.8 uW and the clock tree buffers from 59.4 to 48.2 uW; the registers
(110.3 uW), hold buffers (13.9 uW) and clock gates (33.1 uW) moved little. Hold buffers: 6,147 in
the block (1,319 a slice, 871 at the top), against 6,395.

The block's sign-off figure was 117.75 mW in the first release run, over the goal, because the
slice models then carried the slice's leakage and sign-off also adds each slice's own run: 2.09
mW counted twice. Without it the block's figure is the slices' 4 x 23.19 mW and the top's own
cells and banks, about 115.7 mW; the models now carry leakage in the hand-off alone.

The leakage target is missed. Three attempts, each with its cause:

* Without clock gates (s2) the slice leaked 74.8 uW and the block would meet 30%, but the slice
  drew 23.57 mW, more than release 1.5, so the power target fails: the registers' clock pins are
  45% of the logic's power and only gating reaches them.
* Gating every enable set of 16 bits or more (s4) leaked 76.8 uW a slice after recovery and saved
  0.9 mW, but took the block to 93,947 placed cells, under the 97,000 bar.
* Gating the idle sets with RVT leaf buffers (s7) leaked 80.2 uW, and the egress slot gates'
  enables missed setup by 8.2 ps; no threshold, tree option or ECO closed it (-0.7 ps at best).
  The top with RVT leaf buffers (t8) left 5 tracks of overflow.

What remains is the gates' LVT copies (33.1 uW in the block), whose enables have no room for an
RVT gate's setup, the registers, and the top's cells behind its 20 ps floor.

Timing against release 1.5
--------------------------

============================================  ===========  ==============================
Margin                                        Release 1.5  Release 1.6 (build above)
============================================  ===========  ==============================
Slice setup at SS, sign-off                   +8.7 ps      +2.0 ps
Slice hold at FF, sign-off                    +9.4 ps      +9.5 ps
Flat setup at SS                              +2.6 ps      +0.5 ps
Flat hold in shift at FF                      +1.7 ps      +8.9 ps
Smallest slice boundary margin                +1.3 ps      +3.5 ps (before the ECO fix)
============================================  ===========  ==============================

Setup lost margin. The threshold recovery keeps every slice endpoint at 5 ps on the flow's own
extraction, and sign-off's extraction reads the slice's worst paths about 3 ps later, so the
slice's sign-off setup fell to +2.0 ps; the flat setup path is the header input into a slice's
input gate, which the recovery leaves alone but which the RVT mapping made slower. Shift hold and
the boundary gained, from the trims aimed 5 ps past the top's register mean.

Not checked
-----------

The clean release run of 2293d8c, the top's full sign-off on the fixed top (and so its sign-off
power figure against the 117.08 mW goal), ``make handoff`` and the drc check of the top with
another seed did not run before this record was written. The routed picture was not drawn; the pictures by threshold voltage (``make vt-pictures``) are of
the build above, after the ECO fix.

.. image:: atu_slice_1_6_vt.png
   :width: 500

.. image:: whelk_atu_1_6_vt.png
   :width: 700

SRAM views stay typical only, the SRAM cells empty, and
antennas unchecked.
