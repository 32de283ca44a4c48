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
t14  the 2293d8c release run's top, with the cells behind the        flat setup +0.5 to
     header inputs kept and promoted in the top's recovery as in     +5.4 ps, header inputs
     the slice (332 to LVT)                                          +0.5 to +10.1 ps; hold
                                                                     and boundary unchanged
===  ==============================================================  =====================

The global route of the top fails at the gcells that the banks' bottom edges half cover: M1 to M4
stop at the bank, and over it only M6 runs horizontally. The overflow came and went with small
changes elsewhere (t3 to t7): the release 1.4 settings held there with little margin. M6 with no
reserve gave those gcells the tracks that the route needed in every later run. Flat timing then
showed that the header groups leave each slice's clock a window about as wide as one trim stage
(t10 to t12), so the trims aim the middle of it and size their last stage (t13).

The release run at 2293d8c (below) read flat setup at +0.5 ps, and the risk slack table, which
times the same netlists in OpenSTA alone, -0.9 ps on the same path: ing0_valid through the top's
port buffer input151 into slice 0's input gate copy. The two timers pick different registers at
the mean clock arrival to count the port budgets from, 1.4 ps apart. The top on the slice model
read 16.6 ps on that path, under its 20 ps floor, but the top's ECO had resized input151 from a
BUFx3 LVT to a BUFx4 RVT, and the top's recovery, which turns LVT cells into RVT, gave LVT back
to clock gates alone: it had no rule for the logic behind its header inputs, which the slice's
recovery has. With it (t14, ``flow/whelk_atu/vt/settings.tcl``,
a setting that only the recovery stage reads), that stage alone ran again on that run's build: 332 cells took their LVT twins, flat setup read +5.4 ps (+7.4 ps in OpenSTA alone) and
the header inputs +10.1 ps, and hold and every boundary group stayed as they were.

Release runs
------------

Two release runs came before the release's own. The first, on the commits before c80d850, failed
the top's power goal (117.75 mW, see Power against the targets) and then, on the fixed models,
the top's electrical check (slice 0's test_mode pin at 347 ps of slew against 311 ps, which the
layout tool had read as 106 ps under the net's case analysis); c80d850 and 2293d8c mend them.

The second, commit 2293d8c: a clean ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder, 57 minutes, exit 0. Both levels signed off (atu_slice SIGNOFF PASS, 28 checks;
whelk_atu SIGNOFF PASS, 29 checks, setup +11.7 ps, hold +10.3 ps, 115.72 mW), flat timing passed
(setup +0.5 ps), and every project check, the saturation runs, the risk slack tables and the power
report passed. Two findings stopped it from being the release: the flat setup margin of +0.5 ps,
which the risk slack table read as -0.9 ps (t14 above), and ``make handoff``, which stopped at
its manifest check on the power reports that the hand-off's leakage step left in the folder
(``handoff: FAIL atu_slice: unexpected files atu_slice_FF.power.json, ...``). Commit 24b7b7e
deletes them once read, and b5bab13 adds t14. Neither changes the slice, whose GDS is the same
byte for byte in both runs and in the first (sha256 92f7bba6...).

Release run, commit b5bab13: a clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
with an empty build folder, started at 15:10, 57 minutes, exit 0. Its top is the
one of t14, byte for byte (final DEF sha256 0c4f16e3...). Then ``make handoff`` in the same
checkout: both hand-off folders passed their manifest checks, 17 files each, "dirty" only for
``runs/signoff.csv``, which the recorded run rewrites. Each level's Liberty views now carry its
leakage at their corner: the slice 588.8 uW at SS, 521.6 uW at TT and 519.4 uW at FF, the block
2,914.7, 2,605.7 and 2,595.2 uW, banks and slices included, at the tool's default input states.

The run's risk slack tables read the flat top at +7.4 ps of setup in OpenSTA alone (the window
compare inside slice 1), where the run at 2293d8c read -0.9 ps.

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=19591 power_mw=23.193 setup_slack_ns=0.001991 hold_slack_ns=0.009463
    SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=8385 power_mw=115.72 setup_slack_ns=0.011697 hold_slack_ns=0.008358
    flat-timing: PASS func SS setup 5.4 ps, hold 30.8 ps
    flat-timing: PASS func FF setup 175.8 ps, hold 9.3 ps
    flat-timing: PASS shift SS setup 5227.6 ps, hold 30.8 ps
    flat-timing: PASS shift FF setup 5597.3 ps, hold 8.9 ps
    scan-shift: PASS 36 chains of 99 to 889 flops shifted through whelk_atu with the traced length and inversion
    clock-tree: PASS atu_slice core_clk: 6202 registers, insertion 154 to 213 ps (mean 195), spread 59 ps
    cell-count: PASS 96,148 placed function cells (4 x 20,659 atu_slice + 13,512 whelk_atu), -852 against 97,000
    ir-split: PASS 1.26% static drop in all (atu_slice 0.22%, whelk_atu 1.04%), limit 2%
    spares: PASS build/atu_slice/final.def
    spares: PASS build/whelk_atu/final.def
    drop-saturation: PASS; drop-saturation-base: PASS, release 1.4 refused; drop-saturation-gates: PASS
    risk slack, whelk_atu flat, setup at SS: whole level 7.4 ps; hold at FF: whole level 9.3 ps
    power-report: PASS slice 13.274 mW, block 66.167 mW at TT on the workload
    handoff: PASS atu_slice, 17 files, sign-off PASS, commit b5bab13849cc (dirty)
    handoff: PASS whelk_atu, 17 files, sign-off PASS, commit b5bab13849cc (dirty)

The drc check ran once more on each level with another sample of windows: on the slice with
``--seed 17`` (on the first release run's build, whose slice GDS is this run's) and on this run's
top with ``--seed 19``:

::

    atu_slice, --seed 17:  PASS  drc  3 of 3 items passed, 356 s
                           note: the deck ran on 36 of the die's 144 windows; --seed draws others
    whelk_atu, --seed 19:  PASS  drc  3 of 3 items passed, 1560 s
                           note: the deck ran on 202 of the die's 1007 windows; --seed draws others
                           note: 123284 markers lie in 16 rules that stock blocks break too, and are not judged

CI (``make ci``, as ``.ci/run`` calls it with an empty HOME) passed all 11 checks in 754 s on
b5bab13.

The routed top, and each level by threshold voltage (``make vt-pictures``):

.. image:: whelk_atu_1_6_routed.png
   :width: 700

.. image:: atu_slice_1_6_vt.png
   :width: 500

.. image:: whelk_atu_1_6_vt.png
   :width: 700

Power against the targets
-------------------------

From ``runs/power/release_1_6/`` (the release run) against ``runs/power/release_1_5/``
(``compare.txt`` sets them side by side):

==================================================  ===========  ===========  ==========  ========
Figure                                              Release 1.5  Release 1.6  Target      Result
==================================================  ===========  ===========  ==========  ========
Block standard-cell leakage, SS 0.63 V 100 C        502.3 uW     382.1 uW     351.6 uW    missed,
                                                                 (-23.9%)     (-30%)      see below
Block power on the workload, TT, outside the SRAMs  16.41 mW     15.03 mW     15.59 mW    met
                                                                 (-8.4%)      (-5%)
Sign-off's power figure, slice                      23.53 mW     23.19 mW     below       met
Sign-off's power figure, block                      117.08 mW    115.72 mW    below       met
==================================================  ===========  ===========  ==========  ========

The slice's standard cells leak 82.5 uW at SS (113.1 in release 1.5), 29.1 of it in LVT cells;
the top's own 52.2 uW (50.0). The register clock pins of the block draw 6.15 mW in place of 7.45,
the clock gates 0.55 mW in place of 0.42, the clock trees 6.49 mW in place of 6.63. By role the
other logic fell from 195.0 to 112.8 uW, the repair buffers from 59.8 to 42.8 uW, the port
buffers from 23.5 to 17.9 uW and the clock tree buffers from 59.4 to 48.2 uW; the registers
(110.3 uW), hold buffers (15.6 uW) and clock gates (33.1 uW) moved little. Hold buffers: 6,147 in
the block (1,319 a slice, 871 at the top), against 6,395; 133 of the top's are LVT since t14.
The release run at 2293d8c read 377.4 uW (-24.9%) and 15.03 mW; t14's promotions at the top
cost 4.7 uW of leakage at SS and nothing measurable on the workload.

Threshold voltage counts of the release run (cells with a timing model; fill, tap and decap cells
left out), from the power report:

==========================  ===============  ===============  ===============
Level                       RVT              LVT              LVT share
==========================  ===============  ===============  ===============
atu_slice, release 1.5      19,506           4,102            17.4%
atu_slice, release 1.6      22,088           1,227            5.3%
whelk_atu own, release 1.5  13,474           1,260            8.6%
whelk_atu own, release 1.6  13,778           914              6.2%
Block, release 1.5          91,498           17,668           16.2%
Block, release 1.6          102,130          5,822            5.4%
==========================  ===============  ===============  ===============

Measured savings of each measure, from the development runs that added them one at a time (slice
leakage at SS 100 C and sign-off's slice power; the runs of the top were judged on timing and
overflow, and its recovery's saving is taken from the release run's recovery log):

==============================================  ==================================================
Measure                                         Measured
==============================================  ==================================================
RVT mapping (s1 to s2)                          slice leakage from about 113 uW (release 1.5) to
                                                74.8 uW after recovery; s1 with mixed mapping
                                                missed setup by 5 ps
Threshold recovery                              slice: 10,660 LVT cells left of the mapping's
                                                repairs in s2, 1,772 cells to RVT in the release
                                                run; top: 1,352 cells to RVT in the release run
                                                (tools/log_excerpts/run_records.log)
Clock gates on the idle sets (s2 to s8)         slice 23.57 to 23.19 mW at sign-off (-0.38 mW),
                                                leakage 74.8 to 82.4 uW (+7.6 uW)
Header-input logic kept and promoted (t14)      top's own standard-cell leakage at SS 47.5 to
                                                52.2 uW (+4.7 uW: port buffers +3.1, hold
                                                buffers +1.6); flat setup +0.5 to +5.4 ps; top
                                                hold at sign-off +10.3 to +8.4 ps
==============================================  ==================================================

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
RVT gate's setup, the registers, and the top's cells behind its 20 ps floor and its header
inputs.

Timing against release 1.5
--------------------------

============================================  ===========  ==============================
Margin                                        Release 1.5  Release 1.6 (release run)
============================================  ===========  ==============================
Slice setup at SS, sign-off                   +8.7 ps      +2.0 ps
Slice hold at FF, sign-off                    +9.4 ps      +9.5 ps
Top setup at SS, sign-off                     +16.5 ps     +11.7 ps
Top hold, sign-off                            +9.0 ps      +8.4 ps
Flat setup at SS                              +2.6 ps      +5.4 ps
Flat hold in shift at FF                      +1.7 ps      +8.9 ps
Smallest slice boundary margin                +1.3 ps FF   +2.0 ps at SS (shift), +2.2 ps
                                                           at FF
============================================  ===========  ==============================

Setup lost margin. The threshold recovery keeps every slice endpoint at 5 ps on the flow's own
extraction, and sign-off's extraction reads the slice's worst paths about 3 ps later, so the
slice's sign-off setup fell to +2.0 ps (egr_ready into a copied egress clock gate). The top's
fell from +16.5 to +11.7 ps, on the error log's CNT_PIECES counter (bit 31, from a slice stage's
handshake register): the top's recovery takes its paths down to the 20 ps floor on its own
timer, and sign-off's extraction reads that path later. Flat setup
is now set by the window compare into the match stage's too-far flags inside each slice, which the
slice alone reads at +7.4 ps on the same extraction (risk slack table) and flat timing 2 ps worse,
as it reads paths inside a block; the header inputs, where release 1.5's
flat setup path was, keep +10.1 ps. Shift hold gained from the trims aimed 5 ps past the top's
register mean. The top's sign-off hold fell from +10.3 ps in the run at 2293d8c to +8.4 ps
(ing3_hdr[4] into slice 3 in shift at FF) and +9.0 ps in func: t14's promotions, 133 of them hold
buffers, make the header inputs earlier. The recovery keeps hold by its own timer on the flow's
extraction (10.8 ps in func, 11.4 ps in shift after the stage), which reads the top's hold about 2
ps better than sign-off, as it reads the slice's setup about 3 ps better; by sign-off the top's
func hold is 1 ps under the 10 ps floor that the recovery holds. The smallest boundary margin is u_slice3's header outputs in shift at SS, whose
outputs the trims made earlier.

Not checked
-----------

Every item of the release ran. The pictures come from the release run's build (``make
vt-pictures`` and the routed picture of the top's finish). The leakage in the hand-off's Liberty
views is the tool's at its default input states and was not checked against the power report's
workload figure (73.2 uW for the slice's standard cells at SS against 82.5 uW on the workload).
The SRAM figures of the power report rest on the kit's typical model and are estimates. SRAM views stay typical only, the SRAM cells empty, and antennas unchecked.
