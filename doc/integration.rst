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

The summary below, Registers, Spare cells, Sign-off state and Open items come from the release run
of release 1.5, a clean ``make signoff`` from a fresh clone of commit bac49e0 with an empty
build folder, followed by ``make handoff`` in the same checkout at the same commit
(runs/release_1_5.rst). The other sections give the figures of release 1.4's run, whose top is the
base of the fix and whose slice is the same; the fix moves the top's timing by a few ps at most. Release 1.5 is release 1.4's top with a metal-only fix that makes the per-port drop counters
saturate (see Registers): 38 spare cells are rewired on metal and vias, and every cell, every base
layer and M1 stay as release 1.4 made them (see Spare cells). The slice is release 1.4's, byte for
byte. Both levels end in SIGNOFF PASS, flat timing passes in both modes, every slice boundary group
meets its minimum in both modes, and every project check passes, so ``make signoff`` ends without
a failure.

=======================================  =======================  ==========================
Release run                              atu_slice                whelk_atu
=======================================  =======================  ==========================
Sign-off verdict                         SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
Setup at SS, func                        +8.7 ps                  +16.5 ps
Hold at FF, func and shift               +9.4 ps                  +9.6 ps and +9.0 ps
Flat timing, setup and hold                                       +2.6 ps and +1.7 ps
Mean clock arrival at SS                 170.2 ps                 424.1 ps, own registers
Clock skew                               17.9 ps                  32.7 ps
Static IR drop, VDD and VSS              0.26% and 0.24%          1.06% and 1.02%
Power on the workload at TT              23.53 mW                 117.08 mW with the slices
Spare cells                              196 in 14 clusters       126 in 9 clusters, 38 used
DRC and router violations                0 and 0                  0 and 0
Lookup latency, slots per port cycle     13 and 1.0               13 and 1.0
=======================================  =======================  ==========================

Registers
---------

The register map is the interface specification's (Register map). Release 1.3 added four
read-clear counters, and release 1.5 makes them saturate; no other register changed its address,
reset value or meaning.

========  ================  ====  ===========================================================
Address   Name              Acc   Counts
========  ================  ====  ===========================================================
0x0040    CNT_DROPS_PORT0   RC    Pieces that left egress port 0 with DROP = 1
0x0044    CNT_DROPS_PORT1   RC    The same for egress port 1
0x0048    CNT_DROPS_PORT2   RC    The same for egress port 2
0x004C    CNT_DROPS_PORT3   RC    The same for egress port 3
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

From release 1.4 both levels carry spare cells for a metal-only fix: 14 clusters in the slice
(196 cells, in every copy) and 9 at the top (126 cells). Each hand-off folder lists its level's
spares in ``LEVEL_spares.tsv``: instance, master, function, location in um, orientation, and the
cluster's tie-high and tie-low cells. A cluster holds two scan flops (SDFHx1, QN output), two
inverters, two NANDs, a NOR, an AOI, an OAI, an XOR, an AND-OR cell for a multiplexer and a
buffer, each of the master that its level uses most, in RVT, with one TIEHIx1 and one TIELOx1.
All are fixed; every instance is named ``spare_NN_FUNCTION_K`` and the tie nets
``spare_NN_one`` and ``spare_NN_zero``. The clusters stand on a regular pitch and beside the
slice's configuration registers, window match, splitter and rewrite control, and beside the top's
register file, error log, drop counters, crossbar arbiters and AXI4-Lite front end (design plan,
Release 1.4).

Release 1.5's fix uses 38 of the top's spares, from clusters 01, 02, 03, 04 and 07 beside the
drop counters: per counter an AO22, an AOI211, a NOR2, an OAI22, NAND2s and inverters, and a
BUFx4 for three of the four (design plan, Release 1.5). No spare flop is used. The top's
``whelk_atu_spares.tsv`` marks each used spare with the counter and gate it serves and the net it
drives; 88 spares stay free at the top, and all 196 in the slice. The free spares' reach at the
top is 165 um for most functions and 205 um for AO22, NAND2 and OAI22, whose clusters near the counters
are used up.

A metal-only fix uses them so, as release 1.5 did:

* Pick spares of the needed functions in the cluster nearest the logic, from the list of free
  spares. At the top each cluster holds one AOI211, one AO22, one NOR2 and one OAI22, so a fix of
  more than about eight gates spreads over several clusters; keep the gates on late paths in the
  nearest one and check the wires of the rest, which x1 spares drive slowly.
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
and its leakage at SS 0.63 V 100 C and at TT (``make power-report``). The figures of release 1.6
below come from the development build of its release run (runs/release_1_6.rst), against release
1.5's release run.

=================================================  ===============  ===============
Figure                                             Release 1.5      Release 1.6
=================================================  ===============  ===============
Slice, workload at TT (tool, banks' model)         13.62 mW         13.27 mW
Slice, sign-off's figure (2.5 mW a bank added)     23.53 mW         23.19 mW
Block outside the SRAMs, workload at TT            16.41 mW         15.03 mW
Block SRAM model, workload at TT                   51.15 mW         51.14 mW
Block standard-cell leakage, SS 0.63 V 100 C       502.3 uW         377.4 uW
Block standard-cell leakage, TT                    45.1 uW          31.5 uW
=================================================  ===============  ===============

The banks' figure rests on the kit's SRAM model, which charges the same clock energy on every
edge whether a bank is selected or not and has typical views only; a compiled memory that gates
its own clock on its select would draw less, so the banks are reported apart. The hand-off's
Liberty views give each level's leakage at their corner (cell_leakage_power), the banks' and at
the top the slices' included; the views that the top is built and signed off with carry none,
since sign-off adds each slice's own run.

Sign-off state
--------------

In the release run the slice gives SIGNOFF PASS with 28 checks passed, and the fixed top SIGNOFF
PASS with 29, on the slice's run of the same GDS. The project's own checks follow the two sign-off
runs in ``make signoff``, which stops at the first that fails, and all of them passed.

==================================================================  ===============  ===============
Item (release run)                                                  atu_slice        whelk_atu
==================================================================  ===============  ===============
Testbench on RTL and netlists, coverage and mutants                 Passed           Passed
Equivalence of each netlist with the RTL                            Passed           Passed
Clock-domain crossings                                              Passed           Passed
Setup and hold in func and shift at SS and FF, extracted, 5% OCV    Passed, +8.7     Passed, +16.5
                                                                    and +9.4 ps      and +9.0 ps
Port budgets and skew at the port registers                         Passed, 9.1 ps   Passed, 23.5 ps
Slew, capacitance and fanout                                        Passed           Passed
Placement and routing                                               Passed           Passed
Antennas                                                            Not checked      Not checked
Power grid and static IR drop                                       Passed, 0.26%    Passed, 1.06%
DRC and LVS                                                         Passed           Passed
Flat timing in func and shift at SS and FF, with every slice        With the top     Passed, +2.6
boundary group at its minimum                                                        and +1.7 ps
Scan shift through every chain                                      Passed           Passed
Four-state simulation after reset, RTL and netlist                  Passed           Passed
Slice insertion within 200 ps                                       Passed, 187 ps   Not applicable
Placed cells against 97,000                                         20,905 each      Passed, 97,536
                                                                                     for the block
Spare cells tied and open, or wired as the list of used spares      Passed, 196      Passed, 126,
says, every function present                                                          38 used
Frozen against release 1.4 (base layers, placement, clock tree,     Not applicable   Passed, 92 nets
pins, M1), no cell added, removed, moved or resized                                   rerouted
Saturation runs on the patched RTL and the routed netlist            Not applicable   Passed
IR split between the levels, SLVT cells                             Passed           Passed
Latency (cycles) and slots per port and cycle                       13 and 1.0       13 and 1.0
==================================================================  ===============  ===============

The slice's utilization after routing is 54.9% in its sign-off. Equivalence and the RTL check
compare the functional mode only (scan_en and test_mode at 0), and the scan outputs are left
out. LVS traces the metal and vias of the GDS to the cells' pins, since the kit has no LVS deck,
and extracts no devices. The DRC deck ran on a sample of windows (36 of 144 in the slice and 202
of 1,007 in the top), and 19,254 and 125,672 markers lie in rules that stock blocks break too,
which are not judged; it ran once more with another sample (runs/release_1_5.rst).

Open items
----------

*Thin margins.* The release run leaves little room in these places:

=============================================  ========  ===================================
Path                                           Slack     Where measured
=============================================  ========  ===================================
u_slice2's ing_ready against its minimum       +1.3 ps   flat timing, boundary, FF
output delay, func and shift
Register port outputs (err_uncorrectable)      +1.7 ps   flat timing, shift, hold at FF
against the core registers' mean
ing3_valid into u_slice3's input gate          +2.6 ps   flat timing, setup at SS
egr_ready into a copied egress clock gate      +8.7 ps   slice's sign-off, setup at SS
ing0_valid to u_slice0, hold at FF, shift      +9.0 ps   top's sign-off, slices as models
=============================================  ========  ===================================

None of these paths runs through the release 1.5 fix's nets. The fix's new wires couple onto the
upper branches of the core_clk tree (up to 3.3 fF a net), which makes the top's registers about 6
ps later on average at SS and 3 ps at FF; the port budgets count from that mean, so the ingress
setup and the output hold margins lost 1.1 to 1.4 ps against release 1.4 (runs/release_1_5.rst).
The top's own finish stage and sign-off read within a few ps of each other, so the figures depend
on the extraction and the timer by that much.

*Global-route margin at the top.* The global route ends with no overflow, but only with the
settings that release 1.4's development runs found together (keep-outs at the banks' bottom
corners, 3.24 um beside the banks, bands ending 1.08 um below them, placement density 0.58);
nearby settings left 1 to 7 tracks at bank 1's edges. The stage stops the flow when any is left.

*Spare cells.* The spares' outputs are open, sign-off finds no constant output on them, and an
[[allow]] naming them fails as matching nothing, so none is listed. The release 1.5 fix took the
five clusters beside the drop counters, whose NAND2 and OAI22 cells are now used up there; the free
spares' reach at the top is 165 um (205 um for AO22, NAND2 and OAI22), and 165 um to the header input
buffers in the rows under the slices, where no cluster stands. The fix's slowest input net has
292 ps of slew against the 320 ps limit (spare_01_oai_0/A1).

*Saturation in verification.* No short run drops 2^32 times, so the saturation test preloads the
counts from inside the design, which sign-off's bench may not do. Sign-off's bench and gate
simulation therefore never reach 0xFFFFFFFF, and two of its mutants in the drop counters survive
(a saturation term stuck or inverted in one nibble's carry); the project's saturation run catches
both, and equivalence proves the netlists' saturation logic against the patched RTL.

*Clearing cycle.* A drop in the clearing cycle of a per-port counter cannot be told at the ports
from one just before it, so the testbench accepts a count within the range that the write's
transfer and response bound.
