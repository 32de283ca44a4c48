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

Every figure in these notes comes from the release run of release 1.2, a clean ``make signoff``
from a fresh clone of commit 555229f with an empty build folder, followed by ``make handoff`` in
the same checkout at the same commit. Each figure is marked as such. Both levels end in SIGNOFF
PASS, flat timing passes, and every project check passes, so ``make signoff`` ends without a
failure. The top's global route now ends without overflow. Two output groups of one slice fall
below their minimum delay at SS (see Slice boundary and Open items).

Release 1.3 adds four per-port drop counters to the top as a functional ECO on the routed
release 1.2 top (see Registers). Its release run, a clean ``make signoff`` from a fresh clone of
commit a8e0c5d, gives SIGNOFF PASS for the slice and for the ECO top, and the hand-off under
the name whelk_atu now holds the ECO top's views. The Registers section and the open items give
release 1.3's state. The other figures in these notes are still release 1.2's; release 1.3's own
are in its run record, among them top setup +21.5 ps, top hold +11.0 ps, flat setup +9.5 ps and
flat hold +7.8 ps.

=======================================  =======================  ==========================
Release run                              atu_slice                whelk_atu
=======================================  =======================  ==========================
Sign-off verdict                         SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
Setup at SS, func                        +12.7 ps                 +24.8 ps
Hold at FF, func and shift               +9.4 ps                  +9.7 ps and +9.2 ps
Flat timing, setup and hold                                       +13.8 ps and +9.6 ps
Mean clock arrival at SS                 168.5 ps                 404.5 ps, own registers
Clock skew                               15.3 ps                  35.8 ps
Static IR drop, VDD and VSS              0.24% and 0.22%          1.06% and 1.02%
Power on the workload at TT              23.46 mW                 116.42 mW with the slices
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
got their manifest, with 16 files each, sign-off version 1.6d and verdict PASS. Both name commit
555229f23811 with the checkout marked dirty, because the sign-off runs write their figures into
``runs/signoff.csv`` of the checkout, and that is the only file changed. The sign-off runs ran in
the same checkout at the same commit.

The SDC files are written by the layout tool after it has read ``constraints/LEVEL.sdc`` in each
mode as sign-off reads it, with the clock tree built and the extracted parasitics loaded. The
committed constraints count each port budget from the mean clock arrival at the registers, with a
helper that only our sign-off installation has. The written files name instead a register with
that arrival in ``-reference_pin``, so that any timer can read them. In the release run these are
``u_config.addr[9]`` in the slice, and ``u_regfile.core_rdata[18]`` (core_clk) and
``u_axi_frontend.s_axil_rdata[17]`` (axi_clk) in the top. Note that the top's files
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
atu_slice, clock pin to its registers        168.8 ps  126.0 ps  102.1 ps
whelk_atu, clock pins to its own registers   384.1 ps  291.7 ps  239.7 ps
===========================================  ========  ========  ========

The tree builder takes the slice's insertion from its timing model and aims each slice pin at the
latest register inside. The trims then add BUFx12f delay buffers at each slice pin until the
slice's mean arrival (pin arrival plus insertion) meets the mean of the top's registers at SS,
and a chain at the root of axi_clk until its mean meets core_clk's. In the release run the tree
stage added these buffers. The gap is the mean of the trimmed registers less that of the top's
core_clk registers at SS, on the wires that placement estimates:

==========  ==============  ========
Trimmed     Delay buffers   Gap
==========  ==============  ========
axi_clk     22              +5 ps
u_slice0    1               -6 ps
u_slice1    1               +8 ps
u_slice2    2               -4 ps
u_slice3    1               -9 ps
==========  ==============  ========

The ECO stage measured axi_clk again on extracted wires, found it 39 ps late on its chain of
22 stages of 17.5 ps and removed two. Flat timing, with the netlists and parasitics of the top
and of every slice, then reads these arrivals, late at SS and early at FF (release run):

===============================  ==========================  ==========================
Registers                        SS (ps)                     FF (ps)
===============================  ==========================  ==========================
Top's own, core_clk (2,512)      404 to 445, mean 424        211 to 233, mean 224
u_slice0 (6,202)                 432 to 458, mean 440        228 to 243, mean 233
u_slice1 (6,202)                 418 to 444, mean 426        220 to 235, mean 225
u_slice2 (6,202)                 429 to 455, mean 437        225 to 241, mean 230
u_slice3 (6,202)                 428 to 455, mean 436        229 to 244, mean 234
Top's own, axi_clk (101)         426 to 428, mean 427        221 to 223, mean 222
===============================  ==========================  ==========================

The counts include the SRAM clock pins. Slice 0 gets its clock last at SS, 16 ps after the top's
mean, and slice 3 at FF, 10 ps after it. In shift mode scan_clk reaches the same registers
through both clock pins with the same delays. The project's clock tree check reads the slice's
own mean insertion at 185 ps (147 to 204 ps) at SS with its pin driven as the top drives it,
within the 200 ps that the design plan derives (release run).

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
core_clk   404 ps    304 ps    247 ps
axi_clk    398 ps    295 ps    237 ps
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
ing{p}_valid, _hdr, _sideband      13.8 to 16.9   20.9 to 25.4
ing{p}_ready                       56.7 to 78.5   56.3 to 75.8
egr{p}_ready                       28.4 to 38.9   27.0 to 31.5
egr{p}_valid, _hdr, _payload       54.8 to 87.3   60.2 to 76.0
=================================  =============  =============

The least room is on the ingress inputs of port 3, for setup and for hold. Timed with the slices
as their timing models, as the top's sign-off does, the header inputs meet setup by 24.8 ps
(ing2_hdr[62]) and hold by 9.2 ps in shift mode (ing3_valid). The recovery check of the core
reset synchronizer meets by 269 ps at SS.

Slice boundary
--------------

The slice's own constraints split each cycle between the slice and the top. The maximum is the
delay that the slice allows outside its pin, so on the header ports the top's share is the
maximum less the switch's 720 ps, and the slice keeps the rest of the 1,111 ps period. The
minimum is the earliest that the top may change a slice input, or for an output the latest that
the top still needs its old value, both against the mean arrival at the slice's own registers.
The derivation is in the design plan (Timing budgets). Flat timing measures the same two figures
for every slice, and the table gives the worst of the four slices at each corner (release run):

===========================================  =====  ===  =====  ======  =======  ========  ========
Slice ports                                  Edge   Dir  Max    Top's   Min      Measured  Measured
                                                                share            FF        SS
===========================================  =====  ===  =====  ======  =======  ========  ========
ing_valid, _hdr, _sideband                   south  in   760    40      -10      -0.6      9.2
ing_ready                                    south  out  760    40      0        2.3       2.4
egr_ready                                    north  in   800    80      -10      3.0       13.0
egr_valid, _hdr, _payload                    north  out  800    80      0        3.0       -3.5
dir_rsp_*                                    north  in   861    861     55       63.4      139.4
cfg_valid, _op, _addr, _wdata, _pause        north  in   861    861     10       16.6      54.5
core_rst_n                                   north  in   861    861     35       71.5      173.3
scan_in                                      north  in   861    861     0        11.6      34.3
dir_req_*                                    north  out  861    861     10       22.6      32.3
cfg_done, _rdata, _idle, _err_*, _corrected  north  out  861    861     -30      -15.2     -31.5
scan_out                                     north  out  861    861     0        39.7      54.3
===========================================  =====  ===  =====  ======  =======  ========  ========

Figures are in ps against core_clk, and the 30 ps setup uncertainty comes out of the slice's
part. On the registered ports the slice keeps 250 ps and the top gets 861 ps for its crossbar,
register file and wires. In shift mode every slice port allows 4,500 ps outside, since the top
gives 4,000 ps at its pins and its buffered wire to the farthest slice takes at most 500 ps.
The minimums are the same in shift, because scan_clk reaches both sides through the same trees
as core_clk, and test_mode and scan_en get a minimum of 0 there.

The header inputs have a minimum of -10 ps, so the slice itself pads them for an arrival 10 ps ahead
of its mean, where its own ingress paths have room. The top's part of those paths is the port's
driver and one port buffer, and after the top's tree stage those nets take hold buffers only where
the ECO stage finds a miss on extracted wires. A measured figure below its minimum would mean that
the top is earlier, or needs the old value longer, than the slice's own sign-off assumed. In the
release run every group meets its minimum at FF. At SS two output groups of u_slice1 fall below
theirs, the egress outputs by 3.5 ps and the configuration outputs by 1.5 ps. The configuration
output minimum had been derived again over three routed tops, together with that of the reset
input (design plan, Minimum delays at the slice boundary). Flat timing, which times these paths
through the slice's own netlist, still meets hold on them. In release 1.0 four groups fell below
theirs.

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
32 and 33                   whelk_atu  core_clk   835
34                          whelk_atu  core_clk   836
35                          whelk_atu  axi_clk    99
==========================  =========  =========  ===========

That makes 27,397 scan flops (4 x 6,198 + 2,605). Every scan flop has only an inverted output,
so each stage inverts, and the polarity of a bit at scan_out follows from its position in the
chain. The stitch writes the order of every chain, flop by flop from scan_in to scan_out, and the
hand-off folder holds it as ``LEVEL_scan_chains.txt``. Each chain there begins with a line such
as ``chain 32 clock core_clk in scan_in[32] out scan_out[32] length 835`` and then names one flop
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
atu_slice    0.5%    0.24% (1.67 mV)                 0.22% (1.54 mV)
whelk_atu    1.5%    1.06% (7.39 mV, over u_slice0)  1.02% (7.12 mV, over u_slice2)
Sum          2%      1.30%                           1.24%
===========  ======  ==============================  ==============================

The project's IR split check reads 1.30% in all (release run). The top is judged fed along
every M9 strap, as if the whole strap were a supply. A bump array feeds the grid only at the
bumps, so the drop in the switch will be higher than these figures. It must be computed again
with the switch's bump map, and the block's 2% holds only if that run meets it.

Power is measured on the testbench's workload run at TT with the routed netlists (release run).
Each slice draws 23.46 mW, 20.23 mW of it in its four leaf banks. With each slice counted at
that figure the block draws 116.42 mW, of which the top's own cells and its four directory banks
take 22.60 mW and the banks 20.21 mW. The activity comes from a simulation without cell delays,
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
                      mixed with err_uncorrectable (139.884), irq (140.844),
                      err_log_valid (141.036), core_rst_n (146.028), axi_rst_n
                      (146.412) and axi_clk (149.292)
170.988    172.524    core_clk, scan_in[35], [33] and [32], s_axil_awaddr[1:0],
                      s_axil_araddr[1:0], scan_in[34]
=========  =========  ===================================================================

Registers
---------

The register map is the interface specification's (Register map). Release 1.3 adds four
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
Setup and hold in func and shift at SS and FF, extracted, 5% OCV    Passed, +12.7    Passed, +24.8
                                                                    and +9.4 ps      and +9.2 ps
Port budgets and skew at the port registers                         Passed, 7.7 ps   Passed, 16.5 ps
Slew, capacitance and fanout                                        Passed           Passed
Placement and routing                                               Passed           Passed
Antennas                                                            Not checked      Not checked
Power grid and static IR drop                                       Passed, 0.24%    Passed, 1.06%
DRC and LVS                                                         Passed           Passed
Flat timing in func and shift at SS and FF                          With the top     Passed, +13.8
                                                                                     and +9.6 ps
Scan shift through every chain                                      Passed           Passed
Four-state simulation after reset, RTL and netlist                  Passed           Passed
Slice insertion within 200 ps                                       Passed, 185 ps   Not applicable
Placed cells against 97,000                                         20,835 each      Passed, 95,993
                                                                                     for the block
IR split between the levels, SLVT cells                             Passed           Passed
Latency (cycles) and slots per port and cycle                       13 and 1.0       13 and 1.0
==================================================================  ===============  ===============

The slice's utilization after routing is 54.6% in its sign-off. Equivalence and the RTL check
compare the functional mode only (scan_en and test_mode at 0), and the scan outputs are left
out. LVS traces the metal and vias of the GDS to the cells' pins, since the kit has no LVS deck,
and extracts no devices. The DRC deck ran on a sample of windows (36 of 144 in the slice and 202
of 1,007 in the top), and 19,909 and 125,224 markers lie in rules that stock blocks break too,
which are not judged.

Open items
----------

*Global-route overflow at the top (closed).* The release run's global route ends with no overflow,
0 tracks after the first route and 0 after the repair's incremental route, where release 1.1 had 9
and 7. The command registers in the upper rows of each stage band, band rows free of other cells,
cut rows under the banks and the mirrored bank 0 took it there (design plan, Floorplan). The global
route stage now stops the flow if any overflow is left after its repair, so that a later change
cannot reach detailed routing with overflow unseen. The margin is thin. With the command rows from
11.88 um in place of 10.8 um, the stage read 3 tracks after the repair, on gcells that banks 0 and
1 half cover. In the release run the tightest area, at (238.3, 143.6) um on bank 1's west edge,
needs 107% of what detailed routing can fill, and 0.2% of the die is above 100%. The detailed route
ended with no violations.

*Slice boundary minimums (closed in release 1.3).* In release 1.2 the egress and configuration
outputs of u_slice1 fell below their minimums at SS. The release 1.3 ECO judges the slice clock
trims again on its extracted wires and swapped u_slice1's trim buffer from BUFx12f to BUFx8
(RVT). In the release 1.3 run every boundary group of every slice meets its minimum at SS and
FF, the nearest by +4.5 ps (u_slice1's directory inputs at FF) and +6.7 ps (its egress outputs
at SS). The flat timing report covers the functional mode only.

*Release 1.3 margins.* Flat setup fell from +13.8 to +9.5 ps and flat shift hold at FF from
+9.6 to +7.8 ps. The sign-off's clock skew figure for the top rose from 35.8 to 98.0 ps, with
the new leaf buffers and the slice trim as the two clock changes; which one moved it was not
measured.

*Clearing cycle.* A drop in the clearing cycle of a per-port counter cannot be told at the ports
from one just before it, so the testbench accepts a count within the range that the write's
transfer and response bound.

*Thin margins.* The release run leaves little room in these places:

=============================================  ========  ===================================
Path                                           Slack     Where measured
=============================================  ========  ===================================
u_slice3 egress store, scan link, hold at FF   +9.6 ps   flat timing and the slice alone
ing3_valid to u_slice3, hold at FF, shift      +9.2 ps   top's sign-off, slices as models
cfg_valid to the write data's clock gate of    +12.7 ps  slice's sign-off, setup at SS
u_config
Directory response into u_context, setup       +19.2 ps  slice's risk table
ing3 header inputs, setup at SS                +13.8 ps  flat timing
=============================================  ========  ===================================

The top's own finish stage reads hold at FF +11.1 ps, where sign-off reads +9.2 ps and flat
timing +9.6 ps, so the figures depend on the extraction and the timer by a few ps.
