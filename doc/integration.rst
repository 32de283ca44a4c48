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

Every figure in these notes comes from the release run of release 1.4, a clean ``make signoff``
from a fresh clone of commit 62fb15a with an empty build folder, followed by ``make handoff`` in
the same checkout at the same commit (runs/release_1_4.rst). Release 1.4 is a new base: the RTL
takes in release 1.3's per-port drop counters (see Registers), both levels carry spare cells
(see Spare cells), and both levels went through the whole flow and sign-off again. Both end in
SIGNOFF PASS, flat timing passes in both modes, every slice boundary group meets its minimum in
both modes, and every project check passes, so ``make signoff`` ends without a failure.

=======================================  =======================  ==========================
Release run                              atu_slice                whelk_atu
=======================================  =======================  ==========================
Sign-off verdict                         SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
Setup at SS, func                        +8.7 ps                  +19.3 ps
Hold at FF, func and shift               +9.4 ps                  +8.2 ps and +7.6 ps
Flat timing, setup and hold                                       +4.0 ps and +2.8 ps
Mean clock arrival at SS                 170.2 ps                 418.3 ps, own registers
Clock skew                               17.9 ps                  27.9 ps
Static IR drop, VDD and VSS              0.26% and 0.24%          1.06% and 1.02%
Power on the workload at TT              23.53 mW                 117.07 mW with the slices
Spare cells                              196 in 14 clusters       126 in 9 clusters
DRC and router violations                0 and 0                  0 and 0
Lookup latency, slots per port cycle     13 and 1.0               13 and 1.0
=======================================  =======================  ==========================

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/atu_slice`` and
``build/handoff/whelk_atu``, from the routed database that the level's sign-off run judged.
Both levels are delivered, so that the switch can time the block flat as well as by its views.
LEVEL stands for the level's name.

================================  ============================================================
File                              Content
================================  ============================================================
LEVEL.gds                         Routed layout. The top's GDS has the slice merged in.
LEVEL.lef                         Abstract with pins and obstructions
LEVEL_SS.lib, _TT.lib, _FF.lib    Timing model, one for each corner
LEVEL_SS.insertion, _TT, _FF      Mean clock arrival at the level's registers in ps, one for
                                  each corner (see Clocks)
LEVEL.v                           Netlist after scan insertion. The top's netlist has the
                                  slices as instances of atu_slice.
LEVEL.pg.v                        The same netlist with supply pins, for LVS
LEVEL.spef                        Extracted wires. The top's file holds its own wires only.
LEVEL.func.sdc, LEVEL.shift.sdc   Constraints of each mode
LEVEL_pin_order.tsv               Signal pins in order along each edge (see Pins)
LEVEL_scan_chains.txt             Flops of every scan chain in order (see Scan)
LEVEL_spares.tsv                  Spare cells with master, function, location and tie cells
                                  (see Spare cells)
README.txt                        Short notes on the folder
MANIFEST.tsv                      Commit, sign-off run and SHA-256 of every file
================================  ============================================================

===========  =========  ========  ===========
Corner       Process    Supply    Temperature
===========  =========  ========  ===========
slow         SS         0.63 V    100 C
typical      TT         0.70 V    25 C
fast         FF         0.77 V    0 C
===========  =========  ========  ===========

The kit has one set of extraction rules, so each level has one SPEF for all corners. Each
timing model is written in a session with its own corner alone, because a session with several
corners gives the fast model the slow clock-to-output and hides hold problems.

The manifest ties a folder to its run. It gives the commit and whether the checkout was clean,
the sign-off run (name, version, verdict and the SHA-256 of its report), every input as that run
recorded it, and the size and SHA-256 of every file. Before it writes the manifest, ``make
handoff`` checks that every view is newer than the database and no other file is in the folder,
that the GDS copy has the hash that the sign-off run recorded, and that the run's verdict is
PASS. A folder without a manifest is therefore not a hand-off. In the release run both folders
got their manifest, with 17 files each, sign-off version 1.6d and verdict PASS. Both name commit
62fb15adf7b0 with the checkout marked dirty, because the sign-off runs write their figures into
``runs/signoff.csv`` of the checkout, and that is the only file changed. The sign-off runs ran in
the same checkout at the same commit.

The SDC files are written by the layout tool after it has read ``constraints/LEVEL.sdc`` in each
mode as sign-off reads it, with the clock tree built and the extracted parasitics loaded. The
committed constraints count each port budget from the mean clock arrival at the registers, with a
helper that only our sign-off installation has. The written files name instead a register with
that arrival in ``-reference_pin``, so that any timer can read them. In the release run these are
``u_match.g_window[15].fields[108]`` in the slice, and ``u_regfile.table_staging[10]``
(core_clk) and ``u_axi_frontend.s_axil_rdata[1]`` (axi_clk) in the top. Note that the top's files
are written as sign-off times the top, with each slice as its timing model. Their reference
register is therefore one of the top's own, whose arrival is the mean of the top's registers and
not that of the flat design, which our flat timing uses. Port slacks in a flat run with these
files differ from ours by that gap.

The SDC files keep ``set_driving_cell``. The timing models come from the same functional
constraints without it, because the driver's delay would otherwise be counted into every arc.
The top's models also leave out the two exceptions on core_rst_n and axi_rst_n (the 300 ps bound
to the reset synchronizers and the dropped hold check there), so they can time those inputs more
tightly than the SDC does.

The top's folder holds only the top's own cells and wires. The flat design is put together from
both folders, with the slice's parasitics read once for each instance, as our flat timing does:

.. code-block:: tcl

   read_verilog whelk_atu/whelk_atu.v
   read_verilog atu_slice/atu_slice.v
   link_design whelk_atu
   read_spef whelk_atu/whelk_atu.spef
   foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
     read_spef -path $instance atu_slice/atu_slice.spef
   }
   read_sdc whelk_atu/whelk_atu.func.sdc

For LVS the flat netlist is ``whelk_atu.pg.v`` with ``atu_slice.pg.v``. The top's GDS already
holds the slice's layout.

Clocks
------

=========  ==========  ====================================================================
Clock      Period      Requirement at the pins
=========  ==========  ====================================================================
core_clk   1,111 ps    900 MHz
axi_clk    2,222 ps    core_clk divided by 2, every rising edge aligned with a rising edge
                       of core_clk
scan_clk   10 ns       Applied to core_clk and axi_clk together in shift mode
=========  ==========  ====================================================================

The constraints declare axi_clk as a generated clock of core_clk at its pin, so the paths between
the two domains are timed as synchronous with one core period, and the two rising edges are taken
as coincident at the pins. Their only margin for skew between the pins is the 30 ps setup and
8 ps hold uncertainty. Any skew that the switch's clock unit cannot avoid must be given to us, so
that it can be added to the uncertainty between the clocks.

The port budgets count from the mean clock arrival at the registers, not from the clock pin. A
slice counts its own budgets from the mean arrival at its own registers, which comes one internal
insertion after its core_clk pin. If the top's tree fed the slice pins at the same time as its
own registers, the egress outputs would leave one slice insertion late and miss the 720 ps output
budget by that much. The top's tree therefore feeds each slice pin early by the slice's mean
insertion. Each folder gives its level's mean arrival beside each timing model, as the mean late
arrival at its registers with the SRAMs and slices left out. The files are written from the
constraints without driving cells, so the clock pin is driven ideally (release run):

===========================================  ========  ========  ========
Insertion file                               SS        TT        FF
===========================================  ========  ========  ========
atu_slice, clock pin to its registers        170.6 ps  127.1 ps  102.6 ps
whelk_atu, clock pins to its own registers   385.3 ps  292.4 ps  239.8 ps
===========================================  ========  ========  ========

The tree builder takes the slice's insertion from its timing model and aims each slice pin at the
latest register inside. The trims then add BUFx12f delay buffers at each slice pin until the
slice's mean arrival (pin arrival plus insertion) meets the mean of the top's registers at SS,
and a chain of BUFx8 at the root of axi_clk until its mean meets core_clk's (design plan, Release
1.4). In the release run the tree stage added these buffers. The gap is the mean of the trimmed
registers less that of the top's
core_clk registers at SS, on the wires that placement estimates:

==========  ==============  ========
Trimmed     Delay buffers   Gap
==========  ==============  ========
axi_clk     16              -2 ps
u_slice0    1               -7 ps
u_slice1    2               -8 ps
u_slice2    1               -1 ps
u_slice3    1               -9 ps
==========  ==============  ========

The ECO stage measured axi_clk again on extracted wires, found it 41 ps late on its chain of
16 stages of 24.8 ps and removed two. The 14 that remain take 349.7 ps at SS and 203.8 ps at FF
(``make clock-chain``). Flat timing, with the netlists and parasitics of the top
and of every slice, then reads these arrivals, late at SS and early at FF (release run):

===============================  ==========================  ==========================
Registers                        SS (ps)                     FF (ps)
===============================  ==========================  ==========================
Top's own, core_clk (2,672)      418 to 445, mean 435        220 to 233, mean 227
u_slice0 (6,202)                 441 to 461, mean 451        233 to 248, mean 240
u_slice1 (6,202)                 445 to 465, mean 455        231 to 246, mean 238
u_slice2 (6,202)                 438 to 458, mean 448        227 to 242, mean 234
u_slice3 (6,202)                 443 to 463, mean 453        234 to 249, mean 241
Top's own, axi_clk (101)         427 to 429, mean 428        220 to 221, mean 221
===============================  ==========================  ==========================

The counts include the SRAM clock pins. Slice 1 gets its clock last at SS, 20 ps after the top's
mean, and slice 3 at FF, 14 ps after it; axi_clk comes 7 ps ahead of the top's core_clk mean at
SS and 6 ps at FF. In shift mode scan_clk reaches the same registers through both clock pins with
the same delays. The project's clock tree check reads the slice's own mean insertion at 187 ps
(147 to 197 ps) at SS with its pin driven as the top drives it, within the 200 ps that the
design plan derives, and at the top core_clk from 365 ps (u_core_reset_sync) to 479 ps (inside
u_slice1), axi_clk from 379 to 429 ps (release run). The spare flops have their clock pins tied
and are on no tree.

Port timing
-----------

===================================================  =========  ======  ==========  ==========
Ports                                                Clock      Mode    Input       Output
                                                                        delay       delay
===================================================  =========  ======  ==========  ==========
ing{p}_valid, ing{p}_hdr, ing{p}_sideband,           core_clk   func    0 to 720
egr{p}_ready
ing{p}_ready, egr{p}_valid, egr{p}_hdr,              core_clk   func                0 to 720
egr{p}_payload
s_axil_* inputs                                      axi_clk    func    0 to 1,000
s_axil_* outputs, irq, err_log_valid,                axi_clk    func                0 to 1,000
err_uncorrectable
scan_in, scan_out                                    core_clk   func    0 to 300    0 to 300
every port except the resets                         scan_clk   shift   0 to 4,000  0 to 4,000
===================================================  =========  ======  ==========  ==========

Delays are in ps and count from the mean clock arrival at the block's registers on the port
paths. The minimum of 0 means that an input must not change before that arrival. In the top's
own sign-off that mean is taken over the top's registers, and flat timing takes it over every
register, the slices' included. The top's sign-off measured these means, with the clock pins
driven as the constraints drive every input (release run):

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
core_clk   418 ps    313 ps    254 ps
axi_clk    404 ps    296 ps    234 ps
=========  ========  ========  ========

The scan ports carry no data in functional mode, but the chain heads and the slice scan pins
still check setup and hold there. core_rst_n and axi_rst_n have no port budget. In functional
mode their wire to the two reset synchronizers is held to 300 ps and its hold check is dropped,
because the synchronizer's second stage makes it irrelevant. In shift mode both are held at 1
(see Resets). The constraints assume a BUFx2_ASAP7_75t_R driving each input and a load of 4 fF on
each output. test_mode and scan_en are static levels held by case analysis (0 in functional
mode, 1 in shift), so the switch must not toggle them in functional operation.

Flat timing reads the header ports of the four slices as follows, setup at SS and hold at FF in
ps (release run):

=================================  =============  =============
Ports of each slice                Setup, SS      Hold, FF
=================================  =============  =============
ing{p}_valid, _hdr, _sideband      4.0 to 18.9    20.3 to 24.5
ing{p}_ready                       56.3 to 81.3   70.1 to 87.6
egr{p}_ready                       15.8 to 24.1   23.1 to 31.4
egr{p}_valid, _hdr, _payload       78.8 to 99.8   44.9 to 62.1
=================================  =============  =============

The least room is on the ingress inputs of port 3 for setup and of port 0 for hold. Timed with
the slices as their timing models, as the top's sign-off does, the header inputs meet setup by
19.3 ps (ing3_valid) and hold by 7.6 ps in shift mode (ing0_valid). The recovery check of the
core reset synchronizer meets by 261 ps at SS.

Slice boundary
--------------

The slice's own constraints split each cycle between the slice and the top. The maximum is the
delay that the slice allows outside its pin, so on the header ports the top's share is the
maximum less the switch's 720 ps, and the slice keeps the rest of the 1,111 ps period. The
minimum is the earliest that the top may change a slice input, or for an output the latest that
the top still needs its old value, both against the mean arrival at the slice's own registers.
The derivation is in the design plan (Timing budgets). Flat timing measures the same two figures
for every slice, in functional and shift mode, and fails a group below its minimum. The table
gives the margin over the minimum of the worst of the four slices, at each corner and mode
(release run):

=============================================  =====  ===  ===  ====  =====  =====  =====  =====
Slice ports                                    Edge   Dir  Max  Min   Func   Func   Shift  Shift
                                                                      FF     SS     FF     SS
=============================================  =====  ===  ===  ====  =====  =====  =====  =====
ing_valid, _hdr, _sideband                     south  in   760  -10   7.6    11.9   7.6    11.2
ing_ready                                      south  out  760  0     1.4    11.0   1.6    7.7
egr_ready                                      north  in   800  -10   12.6   21.5   12.7   20.9
egr_valid, _hdr, _payload                      north  out  800  0     10.5   14.4   10.5   14.4
dir_rsp_*                                      north  in   861  55    17.9   112.9  17.9   112.9
cfg_valid, _op, _addr, _wdata, _pause          north  in   861  10    10.5   44.5   10.5   44.5
core_rst_n                                     north  in   861  35    42.1   167.8  held   held
scan_in                                        north  in   861  0     16.1   51.1   16.1   50.5
dir_req_*                                      north  out  861  10    45.4   88.7   45.4   88.7
cfg_done, _rdata, _idle, _err_*, _corrected    north  out  861  -30   23.9   20.6   23.9   20.6
scan_out                                       north  out  861  0     42.4   54.4   42.6   72.7
=============================================  =====  ===  ===  ====  =====  =====  =====  =====

Figures are in ps against core_clk, and the 30 ps setup uncertainty comes out of the slice's
part. On the registered ports the slice keeps 250 ps and the top gets 861 ps for its crossbar,
register file and wires. In shift mode every slice port allows 4,500 ps outside, since the top
gives 4,000 ps at its pins and its buffered wire to the farthest slice takes at most 500 ps.
The minimums are the same in shift, because scan_clk reaches both sides through the same trees
as core_clk, and test_mode and scan_en get a minimum of 0 there.

The header inputs have a minimum of -10 ps, so the slice itself pads them for an arrival 10 ps ahead
of its mean, where its own ingress paths have room. The top's part of those paths is the port's
driver and one port buffer, and after the top's tree stage those nets take hold buffers only where
the ECO stage finds a miss on extracted wires. A margin below zero would mean that the top is
earlier, or needs the old value longer, than the slice's own sign-off assumed. In the release run
every group of every slice meets its minimum at both corners in both modes, the nearest u_slice2's
ing_ready by 1.4 ps at FF. core_rst_n is held at 1 in shift and so has no timed path there. In
release 1.2 two output groups of u_slice1 fell below their minimums at SS, and in release 1.0
four groups did.

Resets
------

core_rst_n and axi_rst_n are asynchronous and active low. Each is synchronized in its own domain
by a two-stage synchronizer and registered once more before use, and each domain can be reset
alone. The cycles at which the ready outputs fall, the logic clears and the first transfer can
complete, and what each reset clears, are given in the interface specification (Resets).

Every flop other than the synchronizers resets synchronously, so the clock of a domain must run
while its reset is low. At power-up each reset pin must be held low for at least four rising
edges of its clock, and the outputs of its domain are unknown until the third of them. The two
resets can be released in either order. While the core domain is in reset the AXI front end
holds its ready outputs low, so no command is lost by releasing axi_rst_n first. The project's
four-state simulation found the control outputs of both levels (7 of the slice, 16 of the top)
known for 64 cycles after reset, on RTL and on the routed netlists (release run).

Neither reset clears the directory or the leaf tables, and their contents are undefined after
power-up. Software must therefore write every directory word and leaf entry that a window can
reach before it enables that window.

In shift mode test_mode bypasses the synchronizers, so the reset pins would reach the logic
directly. The shift constraints hold both resets at 1, released, as the tester and the project's
scan shift simulation do, and the tester must keep them there through shift.

Scan
----

There are 36 chains. Chain 8p + c (0 to 31) is chain c of slice p, and chains 32 to 35 run
through the top's own logic. Each is driven at scan_in and read at scan_out with the same index.
Shift is done with test_mode and scan_en at 1 and the 10 ns clock on both clock ports. A chain
never mixes the core_clk and axi_clk trees, and the reset synchronizers are on no chain. These
are the lengths that the stitch wrote in the release run:

==========================  =========  =========  ===========
Chains of the block         Level      Clock      Flops each
==========================  =========  =========  ===========
8p and 8p + 4               atu_slice  core_clk   774
8p + 1 to 3, 8p + 5 to 7    atu_slice  core_clk   775
32                          whelk_atu  core_clk   888
33 and 34                   whelk_atu  core_clk   889
35                          whelk_atu  axi_clk    99
==========================  =========  =========  ===========

That makes 27,557 scan flops (4 x 6,198 + 2,765); the spare flops are on no chain. Every scan flop has only an inverted output,
so each stage inverts, and the polarity of a bit at scan_out follows from its position in the
chain. The stitch writes the order of every chain, flop by flop from scan_in to scan_out, and the
hand-off folder holds it as ``LEVEL_scan_chains.txt``. Each chain there begins with a line such
as ``chain 32 clock core_clk in scan_in[32] out scan_out[32] length 888`` and then names one flop
instance a line. The slice's file numbers its chains 0 to 7 inside the slice, so chain c of
``u_slice{p}`` is chain 8p + c of the block.

The project's scan shift simulation shifted all 36 chains through the routed netlists with the
length and inversion traced from them, and passed (release run). Capture (test_mode at 1,
scan_en at 0) has no constraints of its own, since the block defines only the functional and
shift modes, so capture timing is not checked.

Power
-----

The supply nets are VDD and VSS. The top's supply pins are its M9 straps (24 pin shapes for each
net), which belong to an M8 and M9 mesh. The slices' supply pins are on M6 (26 shapes for each
net) and are reached by the top's M7 straps.

The static drop may be 2% in all, 0.5% in the slice and 1.5% at the top, at the typical corner
with 2.5 mW for each of the 20 SRAMs. The release run's sign-off measured:

===========  ======  ==============================  ==============================
Level        Budget  VDD                             VSS
===========  ======  ==============================  ==============================
atu_slice    0.5%    0.26% (1.81 mV)                 0.24% (1.66 mV)
whelk_atu    1.5%    1.06% (7.42 mV, over u_slice0)  1.02% (7.15 mV, over u_slice2)
Sum          2%      1.32%                           1.26%
===========  ======  ==============================  ==============================

The project's IR split check reads 1.32% in all (release run). The top is judged fed along
every M9 strap, as if the whole strap were a supply. A bump array feeds the grid only at the
bumps, so the drop in the switch will be higher than these figures. It must be computed again
with the switch's bump map, and the block's 2% holds only if that run meets it.

Power is measured on the testbench's workload run at TT with the routed netlists (release run).
Each slice draws 23.53 mW, 20.23 mW of it in its four leaf banks. With each slice counted at
that figure the block draws 117.07 mW, of which the top's own cells and its four directory banks
take 22.95 mW and the banks 20.21 mW. The activity comes from a simulation without cell delays,
so glitch power is left out, and the bank figures rest on the 2.5 mW per macro of the
specification, so they are estimates.

SRAM macros
-----------

The kit's fakeram_256x64 comes with LEF, Liberty and a simulation model but without a layout.
The GDS therefore holds an empty cell of that name at each of the 20 SRAM places (four leaf banks
in each slice and four directory banks in the top), and the switch must merge a real 256x64 SRAM
layout into it. Sign-off took these cells as black boxes with their LEF pins in DRC and LVS.

The macro's timing view is typical only. We derate it by 10% instead of 5% and take its 218 ps
clock-to-output as 240 ps, with 50 ps of setup and 50 ps of hold, so every figure on a path that
starts or ends at an SRAM is an estimate. The kit's simulation model ORs each write into the
word, so netlist simulations must use the project's ``model/fakeram_256x64.sv``, which overwrites
on a write and drives X when the macro is not enabled.

Antennas
--------

The kit has no antenna rules, so antennas were not checked at either level, and sign-off marks
the check not applicable. The router's own antenna report of 0 violations is against no rules.
The switch must run its antenna check on the merged layout.

Pins
----

The pin order files ``build/handoff/atu_slice/atu_slice_pin_order.tsv`` and
``build/handoff/whelk_atu/whelk_atu_pin_order.tsv`` list every signal pin with its direction,
edge, layer, centre and width in um. Edges come in the order bottom (south), right, top (north)
and left (west). Pins on the bottom and top edges follow by increasing x, and pins on the right
and left edges by increasing y. The supply pins are straps across the whole block, so only the
LEF carries them.

North and south pins are on M5 and west pins on M4, each 0.024 um wide, and neighbouring pins
are 0.192 um apart. Each bus runs from bit 0 upwards except on the top's west edge. The table
gives the groups in order along each edge, with the centre of the first and last pin in um
(x on the south and north edges, y on the west edge), from the release run's pin order files.
The top's columns are those of port 0, and port p lies 130.032 p further east.

========  =====  =======  ==================================================  ========  ========
Level     Edge   Pins     Groups in order                                     First     Last
========  =====  =======  ==================================================  ========  ========
slice     south  146      ing_valid, ing_sideband, ing_hdr, ing_ready         25.260    53.100
slice     north  280      cfg_valid, cfg_op, cfg_addr, cfg_wdata, cfg_pause,  2.028     55.596
                          cfg_done, cfg_rdata, cfg_idle, cfg_err_valid,
                          cfg_err_class, cfg_err_addr, cfg_corrected
slice     north  20       core_rst_n, test_mode, scan_en, scan_in, scan_out,  55.788    59.436
                          core_clk
slice     north  18       dir_req_valid, dir_req_index, dir_rsp_valid,        59.628    62.892
                          dir_rsp_hit, dir_rsp_block, dir_rsp_error
slice     north  154      egr_ready, egr_valid, egr_payload, egr_hdr          63.084    92.460
top       south  4 x 146  ing0_* in the slice's order, then ing1_* to ing3_*  32.172    60.012
top       north  4 x 154  egr0_* in the slice's order, then egr1_* to egr3_*  69.996    99.372
top       west   195      see below                                           117.996   172.524
========  =====  =======  ==================================================  ========  ========

Each header pin of the top stands straight in front of its slice pin, at the slice pin's x plus
6.912 + 130.032 p for port p. Along the west edge the pin placer orders the pins by the placed
logic, so the groups are mixed and the order can change whenever the top is placed again. The pin
order file of each release is the reference. In the release run they run from south to north as
follows:

=========  =========  ===================================================================
First y    Last y     Pins
=========  =========  ===================================================================
117.996    131.052    scan_en, then scan_in[31:0] and scan_out[35:0], each by its index
                      read as text (0, 10 to 19, 1, 20 and so on)
131.244    153.516    test_mode, then the AXI4-Lite pins except address bits 1 and 0,
                      mixed with irq (140.652), err_uncorrectable (140.844),
                      err_log_valid (141.228), core_rst_n (146.988), axi_rst_n
                      (147.180) and axi_clk (147.948)
170.988    172.524    core_clk, scan_in[35], [33] and [32], s_axil_awaddr[1:0],
                      s_axil_araddr[1:0], scan_in[34]
=========  =========  ===================================================================

Registers
---------

The register map is the interface specification's (Register map). Release 1.3 added four
read-clear counters; no other register changed its address, reset value or meaning.

========  ================  ====  ===========================================================
Address   Name              Acc   Counts
========  ================  ====  ===========================================================
0x0040    CNT_DROPS_PORT0   RC    Pieces that left egress port 0 with DROP = 1
0x0044    CNT_DROPS_PORT1   RC    The same for egress port 1
0x0048    CNT_DROPS_PORT2   RC    The same for egress port 2
0x004C    CNT_DROPS_PORT3   RC    The same for egress port 3
========  ================  ====  ===========================================================

Each counter is 32 bits wide, wraps, and is cleared by any write with all four strobes. A drop
in the clearing cycle is lost for the counter being cleared alone. CNT_DROPS still counts the
drops of every port, so it equals the sum of the four between clears. Firmware that read
0x0040 to 0x004C before release 1.3 got SLVERR, and now gets OKAY. 0x003C and 0x0050 stay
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

A metal-only fix uses them so:

* Pick spares of the needed functions in the cluster nearest the logic, from the list; the
  project's spare check gives each function's largest distance from any cell of the level.
* Disconnect the chosen cells' inputs from the tie nets and connect them, and the outputs, to the
  fix's nets. An input that the fix keeps constant stays on the cluster's tie net. A spare flop's
  CLK goes to a leaf net of its clock tree, its SE to the scan enable and its SI into a chain (or
  stays tied, with the flop left out of scan and said so); SDFHx1 has only QN.
* Route the changed nets from the cells' M1 pins on the level's own signal layers, M2 to M6 in
  the slice and M2 to M7 at the top, leaving the base layers (the devices and M1) and every other
  net as they are, then extract and sign off again with a frozen configuration that keeps the base
  layers and names the used spares as changed.
* A fix inside the slice changes all four copies, since they share one layout.

Sign-off state
--------------

In the release run the slice gives SIGNOFF PASS with 28 checks passed, and the top SIGNOFF PASS
with 29, on the slice's run of the same GDS. The project's own checks follow the two sign-off
runs in ``make signoff``, which stops at the first that fails, and all of them passed.

==================================================================  ===============  ===============
Item (release run)                                                  atu_slice        whelk_atu
==================================================================  ===============  ===============
Testbench on RTL and netlists, coverage and mutants                 Passed           Passed
Equivalence of each netlist with the RTL                            Passed           Passed
Clock-domain crossings                                              Passed           Passed
Setup and hold in func and shift at SS and FF, extracted, 5% OCV    Passed, +8.7     Passed, +19.3
                                                                    and +9.4 ps      and +7.6 ps
Port budgets and skew at the port registers                         Passed, 9.1 ps   Passed, 19.9 ps
Slew, capacitance and fanout                                        Passed           Passed
Placement and routing                                               Passed           Passed
Antennas                                                            Not checked      Not checked
Power grid and static IR drop                                       Passed, 0.26%    Passed, 1.06%
DRC and LVS                                                         Passed           Passed
Flat timing in func and shift at SS and FF, with every slice        With the top     Passed, +4.0
boundary group at its minimum                                                        and +2.8 ps
Scan shift through every chain                                      Passed           Passed
Four-state simulation after reset, RTL and netlist                  Passed           Passed
Slice insertion within 200 ps                                       Passed, 187 ps   Not applicable
Placed cells against 97,000                                         20,905 each      Passed, 97,498
                                                                                     for the block
Spare cells fixed, tied and open, every function present            Passed, 196      Passed, 126
IR split between the levels, SLVT cells                             Passed           Passed
Latency (cycles) and slots per port and cycle                       13 and 1.0       13 and 1.0
==================================================================  ===============  ===============

The slice's utilization after routing is 54.9% in its sign-off. Equivalence and the RTL check
compare the functional mode only (scan_en and test_mode at 0), and the scan outputs are left
out. LVS traces the metal and vias of the GDS to the cells' pins, since the kit has no LVS deck,
and extracts no devices. The DRC deck ran on a sample of windows (36 of 144 in the slice and 202
of 1,007 in the top), and 19,254 and 125,805 markers lie in rules that stock blocks break too,
which are not judged; it ran once more with another sample (runs/release_1_4.rst).

Open items
----------

*Thin margins.* The release run leaves little room in these places:

=============================================  ========  ===================================
Path                                           Slack     Where measured
=============================================  ========  ===================================
u_slice2's ing_ready against its minimum       +1.4 ps   flat timing, boundary, FF
output delay, func and shift
Register port outputs (err_log_valid, irq)     +2.8 ps   flat timing, shift, hold at FF
against the core registers' mean
ing3_valid into u_slice3's input gate          +4.0 ps   flat timing, setup at SS
egr_ready into a copied egress clock gate      +8.7 ps   slice's sign-off, setup at SS
ing0_valid to u_slice0, hold at FF, shift      +7.6 ps   top's sign-off, slices as models
=============================================  ========  ===================================

Where each margin went since release 1.3 is in runs/release_1_4.rst. The top's own finish stage
and sign-off read within a few ps of each other, so the figures depend on the extraction and
the timer by that much.

*Global-route margin at the top.* The global route ends with no overflow, but only with the
settings that release 1.4's development runs found together (keep-outs at the banks' bottom
corners, 3.24 um beside the banks, bands ending 1.08 um below them, placement density 0.58);
nearby settings left 1 to 7 tracks at bank 1's edges. The stage stops the flow when any is left.

*Spare cells.* The release asked for an [[allow]] of the spares' constant outputs; their outputs
are open, sign-off finds no constant output on them, and an [[allow]] naming them fails as
matching nothing, so none is listed. The spares' reach at the top is 165 um to header input
buffers in the rows under the slices, 72 um over the north strip. No metal-only fix has been
tried on this base.

*Clearing cycle.* A drop in the clearing cycle of a per-port counter cannot be told at the ports
from one just before it, so the testbench accepts a count within the range that the write's
transfer and response bound.
