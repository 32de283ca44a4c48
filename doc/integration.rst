WHELK-ATU integration notes
===========================

WHELK-ATU is the address translation unit of the switch, and one copy serves each four-port
half. It is delivered as the routed block ``whelk_atu``, about 490 by 170 um, which holds four
copies of the hardened slice ``atu_slice``. The ports and registers are defined in the WHELK-ATU
interface specification, and the floorplan and budgets in the WHELK-ATU design plan.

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

The insertion delay from each clock pin to the mean arrival at the block's registers comes from
the top's routed run and will be entered here. The switch needs it because the port budgets
below count from that arrival.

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
The order of each edge will be entered here from that script once the flow has placed the
pins.

The supply nets are VDD and VSS. The top's supply pins are its M9 straps, which belong to an M8
and M9 mesh, and the slices' supply pins are on M6, reached by the top's M7 straps. The block
uses 2% static drop of its own (0.5% in the slice, 1.5% at the top) with 2.5 mW for each of its
20 SRAMs, and the drop of the switch's grid comes on top of that. The block's total power comes
from the workload run on the routed netlist and will be entered here.

Scan
----

There are 36 chains. Chain 8p + c (0 to 31) is chain c of slice p, and chains 32 to 35 run
through the top's own logic. Each is driven at scan_in and read at scan_out with the same index.
Shift is done with test_mode and scan_en at 1 and the 10 ns clock on both clock ports. A chain
holds at most 1,000 flops and never mixes the core_clk and axi_clk trees. The reset
synchronizers are not on any chain.

Every scan flop has only an inverted output, so each stage inverts. The polarity of a flop as
seen at scan_out follows from its position in the chain. The stitching step writes the order of
every chain, flop by flop from scan_in to scan_out, beside each level's netlist. The file's name
and the length of each chain come from the stitching run and will be entered here.

Not signed off
--------------

The block has not been through the sign-off run yet. Until it has, every item below is open.

===================================================================  ==============================
Item                                                                 State
===================================================================  ==============================
Testbench on RTL and netlists, coverage and mutants                  Open until the sign-off run
Equivalence of each netlist with the RTL                             Open until the sign-off run
Clock-domain crossings                                               Open until the sign-off run
Setup and hold in func and shift at SS and FF, extracted, 5% OCV     Open until the sign-off run
Port budgets and skew at the port registers                          Open until the sign-off run
Slew, capacitance and fanout                                         Open until the sign-off run
Placement, routing and antennas                                      Open until the sign-off run
Power grid and static IR drop                                        Open until the sign-off run
DRC and LVS                                                          Open until the sign-off run
Scan shift through every chain                                       Open until the sign-off run
Four-state simulation after reset                                    Open until the sign-off run
Flat timing across both levels                                       Open until the sign-off run
Latency, throughput, utilization and the absence of SLVT cells       Open until the sign-off run
===================================================================  ==============================

Two limits stay after sign-off. The SRAM timing rests on a typical-only view, and the SRAM cells
in the GDS are empty. Capture in scan (test_mode at 1, scan_en at 0) has no constraints of its
own, since the block defines only the functional and shift modes.
