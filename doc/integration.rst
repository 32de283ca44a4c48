WHELK-ATU integration notes
===========================

WHELK-ATU is the address translation unit of the switch, and one copy serves each four-port
half. It is delivered as the routed block ``whelk_atu``, 521.964 by 183.87 um, which holds four
copies of the hardened slice ``atu_slice`` (118.044 by 113.67 um). The slices ``u_slice0`` to
``u_slice3`` stand in a row along the south edge at x = 6.912 + 130.032 p and y = 4.32 um,
neither rotated nor mirrored, and the four directory banks stand along the north edge. Banks 1
to 3 are placed as drawn (R0) with their pins facing west, and bank 0 is mirrored (MY) so that
its pins face east. The ports and registers are defined in the WHELK-ATU interface
specification, and the floorplan and budgets in the WHELK-ATU design plan.

The summary below, Spare cells, Power, Sign-off state and Open items come from the release run of
release 1.7, a clean ``make signoff`` from a fresh clone of commit e8bce48 with an empty build
folder, followed by ``make handoff`` in the same checkout at the same commit
(runs/release_1_7.rst). Release 1.7 keeps release 1.6's slice, byte for byte, and lays the top out
again with two repairs: a core reset keeps the window and table staging registers (see
Registers), and the constraints time the crossings between the two clocks against a pin skew
window (see Clocks). Release 1.6's power work carries over. Both levels end in SIGNOFF PASS, flat
timing passes in both modes, every slice boundary group meets its minimum in both modes, and every
project check passes, so ``make signoff`` ends without a failure.

=======================================  =======================  ==========================
Release run                              atu_slice                whelk_atu
=======================================  =======================  ==========================
Sign-off verdict                         SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
Setup at SS, func                        +2.0 ps                  +17.4 ps
Hold at FF, func and shift               +9.5 ps and +9.5 ps      +7.4 ps and +7.4 ps
Flat timing, setup and hold                                       +5.4 ps and +9.3 ps
Mean clock arrival at SS                 177.6 ps                 439.2 ps, own registers
Clock skew                               25.7 ps                  38.5 ps
Static IR drop, VDD and VSS              0.22% and 0.20%          1.04% and 1.01%
Power on the workload at TT              23.19 mW                 115.68 mW with the slices
Spare cells                              196 in 14 clusters       160 in 10 clusters, none used
DRC and router violations                0 and 0                  0 and 0
Lookup latency, slots per port cycle     13 and 1.0               13 and 1.0
=======================================  =======================  ==========================

Clocks
------

core_clk runs at 900 MHz and axi_clk is core_clk divided by two, each on a pin of its own.
axi_clk's rising edge may reach its pin up to 100 ps after or 50 ps before the core_clk edge that
it belongs to, at every corner and in scan shift too (interface specification, Clocks, resets and
test). A divider flop with no padding on core_clk delays axi_clk by about 39 ps at FF and 84 ps
at SS in this kit, which the window takes. The top's constraints add the window to the
uncertainty between the two clocks in both modes, so the release run's sign-off and flat timing
prove it. The hand-off's timing views keep no path between the two clocks, so a chip-level run
sees neither these crossings nor the skew, and the clock unit must be checked against the window
itself.

The crossings keep more room than the window. Flat timing in the release run, with the window
applied:

=====================  ==============  ==============  ==============  ==============
Crossing               Setup at SS     Hold at SS      Setup at FF     Hold at FF
=====================  ==============  ==============  ==============  ==============
core_clk to axi_clk    +25.3 ps        +273.8 ps       +523.3 ps       +81.7 ps
axi_clk to core_clk    +28.4 ps        +167.7 ps       +526.3 ps       +44.5 ps
=====================  ==============  ==============  ==============  ==============

With the window added back, the crossings meet axi_clk up to 128.4 ps late and 75.3 ps early,
both bounded by setup at SS. In shift the register port, irq, the error outputs and the axi_clk
scan chain's ports count from the axi_clk pin, as in func.

Registers
---------

The register map is the interface specification's (Register map). Release 1.3 added four
counters that a write clears, release 1.5 made them saturate by a metal-only fix, and release 1.6
carries that in its RTL; no other register changed its address, reset value or meaning. From
release 1.7 a core reset no longer clears the window and table staging registers, so a commit that
a reset cut can be repeated alone, and firmware must stage every field after power-up before its
first commit.

========  ================  ====  ===========================================================
Address   Name              Acc   Counts
========  ================  ====  ===========================================================
0x0040    CNT_DROPS_PORT0   WC    Pieces that left egress port 0 with DROP = 1
0x0044    CNT_DROPS_PORT1   WC    The same for egress port 1
0x0048    CNT_DROPS_PORT2   WC    The same for egress port 2
0x004C    CNT_DROPS_PORT3   WC    The same for egress port 3
========  ================  ====  ===========================================================

From release 1.5 each of these counters stops at 0xFFFFFFFF: a drop of its port while it reads
0xFFFFFFFF is not counted, and it reads 0xFFFFFFFF until a write clears it, after which it counts
from 0 again. A port that drops every cycle reaches 0xFFFFFFFF in 4.8 s at 900 MHz, so firmware
that polls less often than that reads 0xFFFFFFFF as "at least that many". In releases 1.3 and 1.4
the counters wrap. CNT_DROPS, CNT_PIECES and CNT_CORRECTED wrap in every release, so CNT_DROPS
equals the sum of the four only until one of them saturates, and between clears.

Each counter is 32 bits wide and is cleared by any write with all four strobes, also at
0xFFFFFFFF. A drop in the clearing cycle is lost for the counter being cleared alone. Firmware that
read 0x0040 to 0x004C before release 1.3 got SLVERR, and now gets OKAY. 0x003C and 0x0050 stay
unlisted and answer SLVERR. A read returns the count of the cycle in which the register file
executes the command, about six core cycles after the AR transfer.

Spare cells
-----------

Both levels carry spare cells for a metal-only fix: 14 clusters in the slice (196 cells, in every
copy) and 10 at the top (160 cells); none is used in release 1.7. Each hand-off folder lists its
level's spares in ``LEVEL_spares.tsv``: instance, master, function, location in um, orientation,
and the cluster's tie-high and tie-low cells. A cluster holds two scan flops (SDFHx1, QN output),
two inverters, two NANDs, a NOR, an AOI, an OAI, an XOR, an AND-OR cell for a multiplexer and a
buffer, each of the master that its level uses most, in RVT, with one TIEHIx1 and one TIELOx1.
All are fixed; every instance is named ``spare_NN_FUNCTION_K`` and the tie nets
``spare_NN_one`` and ``spare_NN_zero``. The clusters stand on a regular pitch and beside the
slice's configuration registers, window match, splitter and rewrite control, and beside the top's
register file, error log, drop counters, crossbar arbiters and AXI4-Lite front end (design plan,
Release 1.4).

From release 1.6 the two clusters beside the drop counters also hold four AND2, four AND4 and two
AO21 each, since release 1.5's saturation fix needed 9 or 10 gates a counter and took them from
five clusters: each counter now has 26 to 28 free AND-type spares within 30 um. The free spares'
reach at the top is about 160 um for the functions of every cluster and 320 um for the AND-type
cells that only the counters' clusters hold (the farthest cell being a header input buffer in
the rows under the slices, where no cluster stands).

A metal-only fix uses them so, as release 1.5 did:

* Pick spares of the needed functions in the cluster nearest the logic, from the list of free
  spares. Most functions stand once or twice in a cluster, so a fix of more than about eight gates
  spreads over several clusters; keep the gates on late paths in the nearest one and check the
  wires of the rest, which x1 spares drive slowly.
* Disconnect the chosen cells' inputs from the tie nets and connect them, and the outputs, to the
  fix's nets. An input that the fix keeps constant stays on the cluster's tie net. A spare flop
  would need a leaf of its clock tree, which changes that tree, so a fix that keeps the clock tree
  must do without flops.
* Route the changed nets on the level's own signal layers, M2 to M6 in the slice and M2 to M7 at
  the top, with every other net held as fixed wiring: the router otherwise moves neighbouring
  wires to make way. Every cell pin of the kit lies on M1, so each joined pin takes a via from M2
  down onto it; where it lies inside the pin, the M1 mask stays as it was.
* Extract, time flat and sign off again with a frozen configuration that keeps the base layers,
  placement and clock tree. The changed-mask report (``whelk_atu_masks.txt``, ``make
  mask-report``) compares the two GDS files layer by layer; each drawing layer marked "differs" is
  a mask the fix re-spins. For release 1.5 these are M2 to M7 and V1 to V6; M1 and every device
  layer are the same. Pin and label datatypes are not masks.
* A fix inside the slice changes all four copies, since they share one layout.

Power
-----

From release 1.6 the project's power report gives the block's power on sign-off's workload at TT
and its leakage at SS 0.63 V 100 C and at TT (``make power-report``). The figures below come from
the release runs of releases 1.5, 1.6 and 1.7 (``runs/power/release_1_5/`` to
``runs/power/release_1_7/``).

=================================================  ============  ============  ============
Figure                                             Release 1.5   Release 1.6   Release 1.7
=================================================  ============  ============  ============
Slice, workload at TT (tool, banks' model)         13.62 mW      13.27 mW      13.27 mW
Slice, sign-off's figure (2.5 mW a bank added)     23.53 mW      23.19 mW      23.19 mW
Top's own cells and banks, workload at TT          13.08 mW      13.07 mW      13.02 mW
Block, sign-off's figure                           117.08 mW     115.72 mW     115.68 mW
Block outside the SRAMs, workload at TT            16.41 mW      15.03 mW      14.98 mW
Block SRAM model, workload at TT                   51.15 mW      51.14 mW      51.14 mW
Block standard-cell leakage, SS 0.63 V 100 C       502.3 uW      382.1 uW      377.6 uW
Block standard-cell leakage, TT                    45.1 uW       31.9 uW       31.5 uW
=================================================  ============  ============  ============

Outside the SRAMs the block's power at TT is mostly the clock: in release 1.7 the clock trees draw
6.43 mW, the registers' clock pins 6.15 mW and the clock gates 0.54 mW, against 1.17 mW for
the combinational logic. Of the standard-cell leakage at SS, 133.1 uW is in LVT cells; a slice's
standard cells leak 82.5 uW at SS and 6.9 uW at TT, the top's own 47.7 uW and 3.9 uW. The 20
banks draw 51.14 mW on the workload at TT by the model, about 2.56 mW each, of which 128.9 uW
each is the model's leakage, the same at every corner since the model is typical only.

The banks' figure rests on the kit's SRAM model, which charges the same clock energy on every
edge whether a bank is selected or not and has typical views only; a compiled memory that gates
its own clock on its select would draw less, so the banks are reported apart. The hand-off's
Liberty views give each level's leakage at their corner (cell_leakage_power), the banks' and at
the top the slices' included, at the tool's default input states: 588.8 uW for the slice and
2,911.1 uW for the block at SS. The views that the top is built and signed off with carry none,
since sign-off adds each slice's own run.

Sign-off state
--------------

In the release run the slice gives SIGNOFF PASS with 28 checks passed, and the top SIGNOFF PASS
with 29, on the slice's run of the same GDS. The project's own checks follow the two sign-off runs
in ``make signoff``, which stops at the first that fails, and all of them passed.

==================================================================  ===============  ===============
Item (release run)                                                  atu_slice        whelk_atu
==================================================================  ===============  ===============
Testbench on RTL and netlists, coverage and mutants                 Passed           Passed
Equivalence of each netlist with the RTL                            Passed           Passed
Clock-domain crossings                                              Passed           Passed
Setup and hold in func and shift at SS and FF, extracted, 5% OCV    Passed, +2.0     Passed, +17.4
                                                                    and +9.5 ps      and +7.4 ps
Port budgets and skew at the port registers                         Passed, 9.9 ps   Passed, 13.6 ps
Slew, capacitance and fanout                                        Passed           Passed
Placement and routing                                               Passed           Passed
Antennas                                                            Not checked      Not checked
Power grid and static IR drop                                       Passed, 0.22%    Passed, 1.04%
Power on the workload against release 1.5's (goal)                  Passed, 23.19    Passed, 115.68
                                                                    mW               mW
DRC and LVS                                                         Passed           Passed
Flat timing in func and shift at SS and FF, with every slice        With the top     Passed, +5.4
boundary group at its minimum                                                        and +9.3 ps
Scan shift through every chain                                      Passed           Passed
Four-state simulation after reset, RTL and netlist                  Passed           Passed
Slice insertion within 200 ps                                       Passed, 195 ps   Not applicable
Placed cells against 97,000                                         20,659 each      Passed, 96,307
                                                                                     for the block
Spare cells tied and open, every function present                   Passed, 196      Passed, 160
Saturation and staging reset runs, RTL and routed netlist           Not applicable   Passed
IR split between the levels, SLVT cells                             Passed           Passed
Latency (cycles) and slots per port and cycle                       13 and 1.0       13 and 1.0
==================================================================  ===============  ===============

The slice's utilization after routing is 55.0% in its sign-off. Equivalence and the RTL check
compare the functional mode only (scan_en and test_mode at 0), and the scan outputs are left
out. LVS traces the metal and vias of the GDS to the cells' pins, since the kit has no LVS deck,
and extracts no devices. The DRC deck ran on a sample of windows (36 of 144 in the slice and
202 of 1,007 in the top), and 18,755 and 124,877 markers lie in rules that stock blocks break
too, which are not judged. It ran once more with another sample on the release top
(runs/release_1_7.rst) and twice more on the slice's same GDS in release 1.6
(runs/release_1_6.rst).

Open items
----------

*Thin margins.* The release run leaves little room in these places:

=============================================  ========  ===================================
Path                                           Slack     Where measured
=============================================  ========  ===================================
u_slice1's ingress ready output against its    +1.0 ps   flat timing, boundary, FF, both
minimum output delay                                     modes
u_slice3's configuration inputs against their  +2.4 ps   flat timing, boundary, FF
minimum input delay (10 ps)
u_slice3's ingress ready output                +2.6 ps   flat timing, boundary, SS
egr_ready into a copied egress clock gate      +2.0 ps   slice's sign-off, setup at SS
Window compare into the match stage's          +5.4 ps   flat timing, setup at SS
too-far flags
ing3_hdr[68] into slice 3, hold at FF          +7.4 ps   top's sign-off, slices as models,
                                                         func and shift
Header inputs into the slices' input gates     +12.2 ps  flat timing, setup at SS
Crossings between core_clk and axi_clk, with   +25.3 ps  flat timing, setup at SS
the pin skew window applied
=============================================  ========  ===================================

Flat timing by the layout tool's timer and by OpenSTA alone differ by about 1.4 ps on the header
inputs, since each picks its own register at the mean clock arrival to count the port budgets
from; the release run at 2293d8c read +0.5 ps there with the one and -0.9 ps with the other,
which the top's recovery now keeps clear (runs/release_1_6.rst, t14).

*Leakage.* The block's standard-cell leakage at SS 100 C is 24.8% under release 1.5's, short
of the 30% that release 1.6 aimed at; the clock gates' LVT copies, the registers and the top's
cells behind its 20 ps floor hold the rest (runs/release_1_6.rst, Power against the targets).

*Global-route margin at the top.* The global route ends with no overflow, but only with the
settings that release 1.6's development runs found together (M2 at 0.45 and M6 with no reserve,
on release 1.4's keep-outs and bands); nearby settings left 1 to 5 tracks at bank 1's edges. The
stage stops the flow when any is left. In release 1.7 a first form of the clock window that put
433 hold buffers on the register port's inputs left one track (runs/release_1_7.rst, d2).

*Clock window.* The pin skew window between core_clk and axi_clk is proved by static timing alone.
No simulation skews the two clock pins, and the hand-off's timing views keep no crossing, so the
switch's own timing run cannot check the clock unit against the window.

*Staging reset runs.* The test places a core reset between BASE_HI and LIMIT_LO and between MATCH
and CONFIG, not between every pair of staging writes, and no run cuts a staging write itself.

*Directory input budget.* The slice's directory inputs are held to 45 ps of minimum delay (55 ps
before release 1.6), since the new top brought slice 1's earliest response to 52.5 ps; the
slice's own hold slack there is +58 ps.

*Spare cells.* The spares' outputs are open, sign-off finds no constant output on them, and an
[[allow]] naming them fails as matching nothing, so none is listed.

*Saturation in verification.* No short run drops 2^32 times, so the saturation test preloads the
counts from inside the design, which sign-off's bench may not do. Sign-off's bench and gate
simulation therefore never reach 0xFFFFFFFF, and two of its mutants in the drop counters survive
(a saturation term stuck or inverted in one nibble's carry); the project's saturation run catches
both.

*Clearing cycle.* A drop in the clearing cycle of a per-port counter cannot be told at the ports
from one just before it, so the testbench accepts a count within the range that the write's
transfer and response bound.
