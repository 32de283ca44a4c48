WHELK-ATU integration notes
===========================

WHELK-ATU is the address translation unit of the switch, and one copy serves each four-port
half. It is delivered as the routed block ``whelk_atu``, 521.964 by 177.39 um, which holds four
copies of the hardened slice ``atu_slice`` (118.044 by 113.67 um). The ports and registers are
defined in the WHELK-ATU interface specification, and the floorplan and budgets in the WHELK-ATU
design plan.

Hand-off views
--------------

Both levels are delivered, so that the switch can time the block flat as well as by its views.

==========  ==========================================  ==========================================
View        atu_slice                                   whelk_atu
==========  ==========================================  ==========================================
GDS         Routed slice                                Routed top with the slices merged
LEF         Abstract with pins and obstructions         Abstract with pins and obstructions
Liberty     Slow, fast and typical, one file each       Slow, fast and typical, one file each
Netlist     Verilog after scan insertion                Verilog, slices as instances of atu_slice
SPEF        Extracted slice                             Extracted top, slices excluded
SDC         func and shift                              func and shift
==========  ==========================================  ==========================================

===========  =========  ========  ===========
Corner       Process    Supply    Temperature
===========  =========  ========  ===========
slow         SS         0.63 V    100 C
fast         FF         0.77 V    0 C
typical      TT         0.70 V    25 C
===========  =========  ========  ===========

The kit has one set of extraction rules, so each level has one SPEF for all corners. Each
Liberty view is written in a session with its own corner alone, because a session with several
corners gives the fast view the slow clock-to-output and hides hold problems. The views are
written from constraints without a driving cell on the clock port, which would otherwise add
its delay to every arc. The Makefile builds every view from a clean checkout, as the README
describes.

Note that the kit's fakeram_256x64 comes with LEF, Liberty and a simulation model but without a
layout. The GDS therefore holds an empty cell of that name at each of the 20 SRAM places, and
the switch has to merge a real 256x64 SRAM layout into it. Its timing view is typical only, so
all SRAM timing in the views is an estimate.

Clocks
------

=========  ==========  ====================================================================
Clock      Period      Requirement at the pins
=========  ==========  ====================================================================
core_clk   1,111 ps    900 MHz.
axi_clk    2,222 ps    core_clk divided by 2, with every rising edge aligned with a rising
                       edge of core_clk.
scan_clk   10 ns       Applied to core_clk and axi_clk together in shift mode.
=========  ==========  ====================================================================

The constraints declare axi_clk as a generated clock of core_clk at its pin, so the paths
between the two domains are timed as synchronous with one core period. They take the two rising
edges as coincident at the pins. Skew between the pins comes straight out of those paths, whose
only margin is the 30 ps setup and 8 ps hold uncertainty. Any skew that the switch's clock unit
cannot avoid must be given to us, so that it can be added to the uncertainty between the clocks.

The switch needs the insertion delay from each clock pin to the block's registers, because the
port budgets below count from the mean arrival. These are the arrivals on extracted wires after
the ECO, from flat timing of the routed top with every slice (whelk_atu routing, run e):

===============================  =========  =======================  =======================
Registers                        Clock pin  SS, late (ps)            FF, early (ps)
===============================  =========  =======================  =======================
Top's own (2,512)                core_clk   461 to 493, mean 476     242 to 264, mean 252
Inside the slices (4 x 6,202)    core_clk   476 to 529, slice means  253 to 279, slice means
                                            490 to 504               259 to 267
Top's own (101)                  axi_clk    483 to 487, mean 484     250 to 254, mean 251
===============================  =========  =======================  =======================

The counts include the SRAM clock pins. In shift mode scan_clk reaches the same registers through
both clock pins with the same delays.

Resets
------

core_rst_n and axi_rst_n are asynchronous and active low, and each is synchronized inside the
block by its own clock. Each domain can be reset alone. When a reset takes effect and ends, and
what it clears, are given in the interface specification (Resets).

The clock of a domain must run while its reset is low, because every flop other than the
synchronizers resets synchronously. Any pulse that clears the synchronizer is long enough, since
the synchronizer then holds its output low until the second edge after the pin rises. In shift
mode test_mode bypasses the synchronizers, so the reset pins reach the logic directly.

Neither reset clears the directory or the leaf tables, and their contents are undefined after
power-up. Software must therefore write every directory word and leaf entry that a window can
reach before it enables that window.

Port timing
-----------

============================  =========  ===========  ============  ======
Ports                         Clock      Input delay  Output delay  Mode
============================  =========  ===========  ============  ======
ing{p}_*, egr{p}_*            core_clk   0 to 720 ps  0 to 720 ps   func
s_axil_*, irq, err_*          axi_clk    0 to 1 ns    0 to 1 ns     func
every port                    scan_clk   0 to 4 ns    0 to 4 ns     shift
============================  =========  ===========  ============  ======

Delays count from the mean clock arrival at the block's registers on the port paths, and not
from the clock pin. The minimum of 0 ps means that an input must not change before that
arrival. The constraints assume a BUFx2_ASAP7_75t_R driving each input and a load of 4 fF on
each output. test_mode and scan_en are static levels (0 in functional mode, 1 in shift) and are
held by case analysis, so the switch must not toggle them in functional operation.

Pins
----

==========  =====  =====  ===================================================================
Level       Edge   Layer  Pins
==========  =====  =====  ===================================================================
whelk_atu   south  M5     ing{p}_* in front of slice p, port 0 at the west end
whelk_atu   north  M5     egr{p}_* above slice p
whelk_atu   west   M4     s_axil_*, irq, err_*, clocks, resets, test_mode, scan_en, scan_in,
                          scan_out
atu_slice   south  M5     ing_*
atu_slice   north  M5     egr_*, dir_req_*, dir_rsp_*, cfg_*, core_clk, core_rst_n,
                          test_mode, scan_en, scan_in, scan_out
==========  =====  =====  ===================================================================

The slice's pin order is set by the flow's pin placement script, and the slice LEF carries it.
The tables below give the groups in their order along each edge, with the centres of the first
and last pin from the routed databases (atu_slice sign-off, run 5, and whelk_atu routing, run e).
On the slice's edges and on the top's south and north edges every bus runs from bit 0 upwards,
and neighbouring pins are 0.192 um apart.

atu_slice, south edge, west to east (x from the slice's west edge):

==================================================================  =========  =========
Groups in order                                                     First x    Last x
==================================================================  =========  =========
ing_valid, ing_sideband, ing_hdr, ing_ready                         25.260     53.100
==================================================================  =========  =========

atu_slice, north edge, west to east:

==================================================================  =========  =========
Groups in order                                                     First x    Last x
==================================================================  =========  =========
cfg_valid, cfg_op, cfg_addr, cfg_wdata, cfg_pause                   2.028      30.060
cfg_done, cfg_rdata, cfg_idle, cfg_err_valid, cfg_err_class,        30.252     55.596
cfg_err_addr, cfg_corrected
core_rst_n, test_mode, scan_en, scan_in, scan_out, core_clk         55.788     59.436
dir_req_valid, dir_req_index, dir_rsp_valid, dir_rsp_hit,           59.628     62.892
dir_rsp_block, dir_rsp_error
egr_ready, egr_valid, egr_payload, egr_hdr                          63.084     92.460
==================================================================  =========  =========

Each header pin of the top stands straight in front of its slice pin, at the slice pin's x plus
6.912 + 130.032 p for port p.

whelk_atu, south and north edges, west to east:

=====  ==================================================  =========  =========
Edge   Groups in order                                     First x    Last x
=====  ==================================================  =========  =========
south  ing0_valid, ing0_sideband, ing0_hdr, ing0_ready     32.172     60.012
south  ing1_*, in the same order                           162.204    190.044
south  ing2_*, in the same order                           292.236    320.076
south  ing3_*, in the same order                           422.268    450.108
north  egr0_ready, egr0_valid, egr0_payload, egr0_hdr      69.996     99.372
north  egr1_*, in the same order                           200.028    229.404
north  egr2_*, in the same order                           330.060    359.436
north  egr3_*, in the same order                           460.092    489.468
=====  ==================================================  =========  =========

The 195 west pins lie between y = 117.996 (scan_en) and y = 166.380 (scan_in[32]). Within that
band the pin placer orders them by the placed logic, so the groups are mixed and the order can
change whenever the top is placed again. The top's LEF of each release is the reference. In run e
they run from south to north as follows:

=========  =========  ===================================================================
First y    Last y     Pins
=========  =========  ===================================================================
117.996    121.260    scan_en, scan_in[0] and [10] to [13], the valid and ready pins of the
                      five AXI4-Lite channels, axi_rst_n, core_rst_n
121.452    146.412    The other AXI4-Lite pins except address bits 1 and 0, err_log_valid,
                      err_uncorrectable, irq, axi_clk (at 143.724) and the other inputs of
                      scan_in[31:0]
146.604    153.516    scan_out[35:0], then test_mode
164.844    166.380    core_clk, scan_in[34], [33] and [35], s_axil_awaddr[1:0],
                      s_axil_araddr[1:0], scan_in[32]
=========  =========  ===================================================================

The supply nets are VDD and VSS. The top's supply pins are its M9 straps, which belong to an M8
and M9 mesh, and the slices' supply pins are on M6, reached by the top's M7 straps. The block
uses 2% static drop of its own (0.5% in the slice, 1.5% at the top) with 2.5 mW for each of its
20 SRAMs, and the drop of the switch's grid comes on top of that.

Power is measured on the testbench's workload run at TT with the routed netlists. Each slice draws
23.06 mW, 20.23 mW of it in its four leaf banks (atu_slice sign-off, run 5). The top reads
22.79 mW for its own cells and its four directory banks, 20.21 mW of it in the banks, when the
slices count as timing models only (whelk_atu sign-off, run 2). With each slice's own run linked,
the top's run counts every copy's power and reads 115.05 mW for the block (whelk_atu sign-off,
run 3). The bank figures rest on the macro's Liberty view and the
2.5 mW per macro of the specification, so they are estimates.

Scan
----

There are 36 chains. Chain 8p + c (0 to 31) is chain c of slice p, and chains 32 to 35 run
through the top's own logic. Each is driven at scan_in and read at scan_out with the same index.
Shift is done with test_mode and scan_en at 1 and the 10 ns clock on both clock ports. A chain
holds at most 1,000 flops and never mixes the core_clk and axi_clk trees. The reset
synchronizers are not on any chain.

Every scan flop has only an inverted output, so each stage inverts. The polarity of a flop as
seen at scan_out follows from its position in the chain. The stitching step writes the order of
every chain, flop by flop from scan_in to scan_out, into ``scan_chains.txt`` beside each level's
netlist. Each chain there begins with a line such as
``chain 32 clock core_clk in scan_in[32] out scan_out[32] length 835``, and then names one flop
instance a line. The slice's file numbers its chains 0 to 7 inside the slice, so chain c of
``u_slice{p}`` is chain 8p + c of the block.

==========================  =========  =========  ===========
Chains of the block         Level      Clock      Flops each
==========================  =========  =========  ===========
8p and 8p + 4               atu_slice  core_clk   774
8p + 1 to 3, 8p + 5 to 7    atu_slice  core_clk   775
32 and 33                   whelk_atu  core_clk   835
34                          whelk_atu  core_clk   836
35                          whelk_atu  axi_clk    99
==========================  =========  =========  ===========

That makes 27,397 scan flops (4 x 6,198 + 2,605). The lengths come from the stitching stage of
atu_slice sign-off run 5 and of whelk_atu routing run e.

Sign-off state
--------------

Both levels pass their whole sign-off runs at 18 windows: the slice in atu_slice sign-off runs 5
and 6 and the top in whelk_atu sign-off run 3, each SIGNOFF PASS. The top's run links the slice's own run on
the same GDS. The project's own checks ran on the routed netlists and DEFs of both levels
(``make checks CHECK_STAGE=final CLOCK_STAGE=final``), and flat timing comes from whelk_atu
routing, run e. The kit has no antenna rules, so antennas are not checked at either level.

==================================================================  ========================  ========================
Item                                                                atu_slice                 whelk_atu
==================================================================  ========================  ========================
Testbench on RTL and netlists, coverage and mutants                 Passed                    Passed
Equivalence of each netlist with the RTL                            Passed                    Passed
Clock-domain crossings                                              Passed                    Passed
Setup and hold in func and shift at SS and FF, extracted, 5% OCV    Passed, +1.3 / +9.8 ps    Passed, +23.6 / +4.6 ps
Port budgets and skew at the port registers                         Passed                    Passed
Slew, capacitance and fanout                                        Passed                    Passed
Placement and routing                                               Passed                    Passed
Antennas                                                            Not checked               Not checked
Power grid and static IR drop                                       Passed, 0.20%             Passed, 1.04%
DRC and LVS                                                         Passed                    Passed
Scan shift through every chain                                      Passed                    Passed
Four-state simulation after reset                                   Passed                    Passed
Flat timing across both levels                                      With the top              Passed
Latency (cycles) and slots per port and cycle                       13 and 1.0                13 and 1.0
Utilization                                                         52.1% placed              Not limited
Absence of SLVT cells                                               Passed                    Passed
Clock insertion within the plan's 150 ps slice budget               Failed, 227 ps            Compensated by its tree
==================================================================  ========================  ========================

One project check misses: the clock tree check holds the slice's own insertion to the plan's
150 ps budget and reads 227 ps, which the top's tree makes up. The top's global route leaves overflow against the derated capacity at the slices'
configuration pins, which the detailed route clears (whelk_atu routing, run e).

Two limits stay after sign-off. The SRAM timing rests on a typical-only view, and the SRAM cells
in the GDS are empty. Capture in scan (test_mode at 1, scan_en at 0) has no constraints of its
own, since the block defines only the functional and shift modes.
