WHELK-ATU design plan
=====================

WHELK-ATU sits in the PCIe switch between four ingress parsers and their egress data movers. It
takes each memory request's header, cuts the request at 1 KB boundaries of the host address,
translates every piece through a window, a shared directory and a leaf table, and hands the
rewritten header and a payload descriptor to the egress side in request order. Other TLPs pass
through in their place. What the ports and registers do is defined in the WHELK-ATU interface
specification, and this plan does not repeat it.

The block is built on ASAP7 with RVT and LVT cells only, at 900 MHz, in two levels. The slice
``atu_slice`` is hardened once and placed four times (``u_slice0`` to ``u_slice3``), one per
port. The top ``whelk_atu`` holds the slices, the directory banks, the crossbar and the register
port.

Design
------

Units
~~~~~

=====================  =====  ===============================================================
Unit                   Level  Contents
=====================  =====  ===============================================================
Input and splitter     slice  Input register and one-entry skid register, piece generator
                              with its remainder register.
Window match           slice  NUM_WINDOWS base-limit windows with tag and mask, the size
                              order between them, and the commit engine.
Directory client       slice  Request queue with its credit counter, response register.
Leaf table             slice  Four 256x64 SRAM banks (1,024 entries), SEC-DED check.
Rewrite and egress     slice  Header rewrite, permission check, four-entry output queue and
                              the egress register.
Directory              top    Four 256x64 SRAM banks, one round-robin arbiter and SEC-DED
                              check per bank, the 4x4 request and response crossbar.
Register port          top    AXI4-Lite front end (axi_clk), register file, staging
                              registers, error log, counters and interrupt (core_clk).
Configuration bus      top    Registered bus from the register file to each slice.
=====================  =====  ===============================================================

A slice sees only its own port. Everything that differs between the four copies enters through
slice ports, because the copies share one layout and the top cannot give them parameters.

Pipeline
~~~~~~~~

A piece takes nine stages from the input register to the egress register. Edge E0 is the clock
edge at which the ingress transfer completes, and stage n ends at edge En.

=====  =========  =====  ===================================================================
Stage  Name       Level  Work
=====  =========  =====  ===================================================================
1      split      slice  The input register issues a piece with its length and byte enables.
2      match      slice  Base and limit compares for every window, tag compares, offsets
                         from each base.
3      select     slice  Winner from the stored size order. The directory request is
                         registered at the slice's north edge.
4      crossbar   top    The request reaches its bank, the arbiter grants it, the bank takes
                         the address.
5      directory  top    Bank read, data registered beside the bank.
6      response   top    SEC-DED check. The slice's valid bit and block number go back and
                         are registered in the slice.
7      leaf       slice  The leaf bank takes the address.
8      leaf ECC   slice  Read data and syndrome registered.
9      rewrite    slice  Correction, permission check, new header and descriptor written into
                         the egress register, or into the output queue when that is full.
=====  =========  =====  ===================================================================

The latency follows directly. The egress register drives egr_valid from E9, and the receiver
samples it high at E10, so a single piece on an idle port takes 10 cycles. The splitter issues
piece i of a request i cycles after the first, so the fourth piece of an aligned 4 KB read
arrives at cycle 13. The limit is 14 cycles, which leaves one spare stage. A stage added later
for timing (on the crossbar wires, for example) has to be paid for by removing another one.

No stall travels combinationally through more than one stage. The splitter issues only while the
request queue in front of the crossbar has a credit, and match and select never stall. The
crossbar grants a slice only when the slice has room for the response. The back half holds on
the registered fill level of the output queue, and SRAM read data is captured in a holding
register because the macro does not hold its output. As a result egr_ready never reaches
ing_ready in the same cycle. A slice waits at the head of its queue on a bank conflict, so its
responses come back in order.

The split loop is the one path that cannot be pipelined. The remainder of a request must be
issued in the cycle after the split decision, so the next piece's address, length and boundary
test are computed from the remainder register and written back to it within one cycle.

Clocks, resets and modes
------------------------

==========  ===========================  ==========  ======  =================================
Clock       Applied at                   Period      Mode    Reaches
==========  ===========================  ==========  ======  =================================
core_clk    core_clk                     1,111 ps    func    Everything except the AXI front
                                                             end.
axi_clk     axi_clk, generated from      2,222 ps    func    AXI front end, irq and error
            core_clk, divided by 2                           outputs.
scan_clk    core_clk and axi_clk         10 ns       shift   Every scan flop.
==========  ===========================  ==========  ======  =================================

The switch's clock unit divides core_clk by two and delivers both clocks with their rising edges
aligned at the pins. We declare axi_clk as a generated clock of core_clk at its own port, so the
paths between the two domains are timed as synchronous. Each of them gets one core period in
either direction, because the closest capturing edge of the other clock comes 1,111 ps after
the launch.

============  =========  =======  ============================================================
Mode          test_mode  scan_en  Clocks
============  =========  =======  ============================================================
func          0          0        core_clk and axi_clk as above.
shift         1          1        scan_clk on both clock ports. Clock gates are open and the
                                  reset synchronizers are bypassed.
============  =========  =======  ============================================================

core_rst_n and axi_rst_n are asynchronous and active low. Each passes through a two-stage
synchronizer (``reset_sync``) in its own domain. The synchronizer flops are the only ones with an
asynchronous reset, and they are not scanned. Every other flop resets synchronously or not at
all, so the clocks must run during reset. The slice takes the synchronized core reset on its
core_rst_n port and registers it once before use. Each ready output is gated by the reset that
its own logic sees, one gate after its flop, so that no handshake completes at the edge where
that logic clears.

Scan
~~~~

Flops are swapped for SDFH scan flops after the floorplan and stitched by location after the
first global placement. SDFH has only an inverted output, so every chain inverts. A chain holds
at most 1,000 flops and never mixes the core_clk and axi_clk trees.

=========  ======  =================  ===========================================
Level      Chains  Top ports          Capacity at 1,000 flops a chain
=========  ======  =================  ===========================================
atu_slice  8       scan_in[8p+7:8p]   8,000 flops per slice
whelk_atu  4       scan_in[35:32]     4,000 flops, at least one chain on axi_clk
=========  ======  =================  ===========================================

We estimate about 5,500 flops per slice at 16 windows (2,500 of them window state and 1,300 in
the eight in-flight contexts) and about 6,800 at 24 windows, so the slice chains stay below 850
flops. The top's own logic holds an estimated 2,500 flops, most of them in the configuration bus
registers beside each slice and in the directory's queues and holding registers. With one chain
on axi_clk, the other three take at most 3,000 core_clk flops, so the top has less room than the
slice. The flop counts per level come from the first synthesis run and will replace these
estimates here.

Floorplan
---------

The top is about 490 by 170 um, close to 3:1. The slices stand in a row along the south edge,
with the directory banks and the register port in a strip along the north edge. Sketch of the
top (not to scale, in um)::

          x=0                                                                     x=490
   y=170  +---------------------------------------------------------------------+
          |    egr0_*            egr1_*            egr2_*            egr3_*      |  north, M5
          | +-------+     +--+            +--+            +--+            +--+  |
   west   | | AXI   |     |D0| arb        |D1| arb        |D2| arb        |D3|  |
   M4     | | regs  |     +--+ ECC        +--+ ECC        +--+ ECC        +--+  |
          | | log   |  crossbar, configuration bus, egress buffers            |
   y=109  | +-------+                                                           |
          |  +-----------+ 12 +-----------+ 12 +-----------+ 12 +-----------+   |
          |  | slice 0   |    | slice 1   |    | slice 2   |    | slice 3   |   |
          |  | 110 x 106 |    |           |    |           |    |           |   |
          |  +-----------+    +-----------+    +-----------+    +-----------+   |
   y=2.7  |  input buffers, ten rows                                           |
   y=0    +---------------------------------------------------------------------+
               ing0_*            ing1_*            ing2_*            ing3_*        south, M5

Slice p is placed at x = 7 + 122 p, y = 2.7. Four slices of 110 um with three channels of 12 um
take 476 um, which leaves 7 um at each end. None of the slices is rotated or mirrored. The strip
of ten rows (2.7 um) below them holds the top's input buffers, since every switching port needs
a buffer of the top level. The north strip, about 61 um high, holds directory bank b above slice
b with its arbiter and ECC check beside it. The AXI front end, register file and error log sit at
the west end, next to the register port pins.

Inside a slice the four leaf banks (16.72 by 42 um each) stand in two columns along the west and
east edges. The macro's pins are all on M4 along one edge, so the west pair is mirrored about
the vertical axis and both columns face the centre. No macro is rotated. The splitter and window
match sit in the south, next to the header pins, and ECC, rewrite and the output queue sit in the
north centre, under the pins for egress, directory and configuration::

   north, M5: egr_*, dir_req_*, dir_rsp_*, cfg_*, core_clk, core_rst_n, test_mode, scan_*
   y=106  +----------------------------------------------------+
          | +-------+                               +-------+  |
          | | L0 MY |>  ECC, rewrite, output queue <| L2 R0 |  |
          | |       |   egress register            |       |  |
          | +-------+                               +-------+  |
          |            directory request, response             |
          | +-------+                               +-------+  |
          | | L1 MY |>  window match and select    <| L3 R0 |  |
          | |       |   splitter, input and skid   |       |  |
          | +-------+                               +-------+  |
   y=0    +----------------------------------------------------+
          x=0            south, M5: ing_*                 x=110

Note that the leaf banks need 50 ps of hold on every input (an estimate on the SRAM's typical
view), so the rows in front of their pins are kept free for hold buffers.

Routing layers
~~~~~~~~~~~~~~

=========  ==============  =========================================================
Level      Signal layers   Supply
=========  ==============  =========================================================
atu_slice  M2 to M6        M1 and M2 rails, M5 and M6 straps, supply pins on M6
whelk_atu  M2 to M7        Its own M7 straps reach the slices' M6 pins, M8 and M9 mesh
=========  ==============  =========================================================

The SRAM banks block M1 to M4 only, so top signals cross the directory banks on M5 to M7.

Power grid and IR drop
----------------------

The static drop may be at most 2% on VDD and on VSS. Since the drops of the two levels add, we
give 0.5% to the slice and 1.5% to the top. Sign-off measures the drop at the corner where it
computes power (typical, 0.70 V), so the budgets are 3.5 mV in the slice and 10.5 mV at the top,
14 mV in all. The slice is judged fed at its M6 supply pins, and the top at points on its M9
straps that stand for the switch's bumps. The spacing of those points comes from the power grid
script and will be entered here.

Each of the 20 SRAMs counts 2.5 mW, 50 mW in all. At 0.70 V that is about 14 mA per slice from
its four leaf banks and 71 mA for the block. The logic's share comes from the workload's power
run on the routed netlist and will be entered here. The SRAM supply pins are M4 stripes across
the macro, so each bank gets M5 straps over it with vias down to M4. Above M6, the vias between
M6 and M7 need a wider cut pitch than the grid generator's default, and M8 and M9 need a
resistance, which the platform leaves out.

Sizes and margins
-----------------

Cell budget
~~~~~~~~~~~

=============  ==========  =================================================
Part           Cells       Notes
=============  ==========  =================================================
Window match   8,800       About 550 cells per window, at 16 windows
Rest of slice  12,200
Slice          21,000      Placed four times
Top            13,000      Directory, crossbar, register port
Block          97,000      4 x 21,000 + 13,000, and 20 SRAMs
=============  ==========  =================================================

Cells are counted as standard cells in the placed databases, without taps, fill and decap, with
each slice counted four times. NUM_WINDOWS (12 to 24) is the slice's sizing parameter. One window
more or less moves the block by about 2,200 cells, so the range spans 88,200 to 114,600 cells. It
is set once from the first synthesis and its placement, to the value whose count comes nearest
97,000. For example, a first count of 92,800 at 16 windows would move NUM_WINDOWS to 18. The
placed cell count at 16 windows comes from the first synthesis and placement runs and will be
entered here, together with the value of NUM_WINDOWS chosen from it.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of standard cells, taps and macros over the core area, and must be 52% at
RTL freeze. The core area therefore follows from the cell area:

   core area = (cell and tap area + 4 x 702.24 um\ :sup:`2`) / 0.52

The four leaf banks take 2,809 um\ :sup:`2` by their LEF outline. The planned slice of 110 by 106
um (11,660 um\ :sup:`2`) allows 3,254 um\ :sup:`2` for cells and taps, an average of 0.155
um\ :sup:`2` over 21,000 cells. The height must hold two banks (84 um) plus the rows between
them, and the width two bank columns (33.4 um) plus the logic between them. The cell area comes
from the first synthesis run, and the outline set from it at the first placement will be entered
here. A change of slice width moves the die width by four times as much.

Pins against edge lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Pins on the north and south edges are on M5, and those on the west edge on M4. Both layers have
a pitch of 0.048 um in the kit's technology LEF. The table puts a pin on every second track
(0.096 um).

=========  =====  ===================================================  =====  =======  ==========
Level      Side   Ports                                                Pins   Span     Side
                                                                                       length
=========  =====  ===================================================  =====  =======  ==========
whelk_atu  south  ing{p}_*                                             584    56 um    490 um
whelk_atu  north  egr{p}_*                                             616    59 um    490 um
whelk_atu  west   s_axil_*, irq, err_*, clocks, resets, test, scan     195    19 um    170 um
atu_slice  south  ing_*                                                146    14 um    110 um
atu_slice  north  egr_*, dir_*, cfg_*, clock, reset, test, scan        472    45 um    77 um
=========  =====  ===================================================  =====  =======  ==========

Each top port's 146 ingress and 154 egress pins stand in front of their own slice, 14 and 15 um
of its 110 um. On the slice's north edge the 472 pins must fit between the leaf columns (76.6
um), and they take 45 um at every second track. The configuration bus makes up 280 of them.

Timing budgets
--------------

Period, uncertainty and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is timed at SS (0.63 V, 100 C) with a period of 1,111 ps and 30 ps of uncertainty, which
leaves 1,081 ps for a register-to-register stage. Hold is timed at SS and FF (0.77 V, 0 C) with
8 ps of uncertainty. Cells and nets are derated by 5% early and late. The SRAM has a typical view
only, so it is derated by 10%, and its 218 ps clock-to-output is taken as 240 ps, with 50 ps of
setup and 50 ps of hold. Every figure below that involves an SRAM is an estimate on that typical
view.

Header ports
~~~~~~~~~~~~

The header ports have 720 ps of input and output delay against core_clk, 65% of the period,
because the ingress parser and the egress crossbar of the switch lie across the die. About 390
ps remain inside the block at each end. Headers are therefore captured in flops at the south edge
with no logic in front, and ing_ready and every egress output leave straight from flops (ing_ready
through its reset gate).

Port budgets count from the mean clock arrival at the registers on the port paths, not from the
clock pin. We split the 391 ps between the top and the slice as follows. The top's share covers
one input buffer and a few micrometres of wire in the south strip, or the crossing of the north
strip to the egress pins. The slice ports between slice and top are registered on both sides and
give the slice 250 ps, which leaves the top 861 ps for the crossbar, register file and wires of up
to 450 um.

==========================================  =====  ===========  ============  ==========
Slice ports                                 Edge   Top's share  At the slice  In the
                                                                pin           slice
==========================================  =====  ===========  ============  ==========
ing_valid, ing_hdr, ing_sideband (in)       south  40 ps        in 760 ps     351 ps
ing_ready (out)                             south  40 ps        out 760 ps    351 ps
egr_valid, egr_hdr, egr_payload (out)       north  80 ps        out 800 ps    311 ps
egr_ready (in)                              north  80 ps        in 800 ps     311 ps
dir_req_*, cfg outputs (out)                north  861 ps       out 861 ps    250 ps
dir_rsp_*, cfg inputs (in)                  north  861 ps       in 861 ps     250 ps
==========================================  =====  ===========  ============  ==========

All slice budgets are against core_clk with minimum delays of 0 ps, and the 30 ps of uncertainty
comes out of the slice's part. For scale, the kit's LVT cells at SS give an SDFH clock-to-output
of 70 to 85 ps and a BUFx4 delay of 30 to 55 ps at the loads in question, so the slice needs
about 160 ps of its 311 ps on the egress side, uncertainty included. The south strip's buffer and
a few micrometres of wire take about 30 ps at SS, and the north strip's 60 um with a buffer about
50 ps, so the top's shares of 40 and 80 ps hold some margin. egr_ready is the tightest
slice input, because it enables the egress register and the queue's read side and must be
buffered as a tree right at its pin.

Clock insertion at the header ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets count from the mean arrival at its own registers, which comes one internal
insertion delay after the clock reaches the slice's core_clk pin. The top's budgets count from the mean arrival at
the top's registers. If the top's tree delivered the slices' clock pins at the same time as its
own registers, the egress data would leave one slice insertion late and fail the 720 ps output
delay by that amount.

We therefore budget the slice's internal insertion at 150 ps and have the top's tree deliver the
slices' clock pins that much earlier than the top's own registers. The slice pins are fed from
the trunk on branches of their own, and the top's register branches carry the extra delay. This
also keeps the slice's directory and configuration ports in step with the top's registers. The
real insertion comes from the slice's first clock tree run and will be entered here. The result
is checked by the flat timing run after the top's clock tree, with both netlists and their
parasitics, against the top's constraints. If that run fails, the egress registers move to the
top at the north edge, which costs the spare pipeline stage and brings the fourth piece to 14
cycles.

Directory round trip
~~~~~~~~~~~~~~~~~~~~

The round trip through the crossbar takes stages 4 to 6. The longest wire runs from slice 0's
north edge to bank 3, about 370 um across and 30 um up.

=====  ==================================  =============================================
Stage  Path                                Budget within 1,081 ps
=====  ==================================  =============================================
4      Slice request flop, crossbar wire,  250 ps in the slice, then up to 370 um of
       arbiter and address mux, bank       buffered wire and the arbiter, with 50 ps of
                                           SRAM setup (estimate)
5      Bank read to the holding register   240 ps clock-to-output (estimate), under 20 um
                                           of wire and the flop's setup
6      Holding register, SEC-DED over 26   ECC, field select and up to 370 um of wire in
       bits, return to the slice           the top's 861 ps, 250 ps in the slice
=====  ==================================  =============================================

The leaf path in the slice is shorter. Stage 7 runs from the response register to a leaf bank
within the slice, and stage 8 is an SRAM read (240 ps, estimate) and a syndrome over 52 bits.
The match stage, the split loop and the crossbar are expected to run closest to the period,
since the block has no faster Vt than LVT to swap to. Their slack comes from the first placement
run and will be entered here.

Register port
~~~~~~~~~~~~~

The AXI4-Lite signals, irq and the error outputs have 1,000 ps of input and output delay against
axi_clk (2,222 ps). That leaves 1,192 ps after uncertainty, and the front end sits next to its
pins at the west end, so these paths are short. The crossings between the front end and the
register file get one core period each. A small axi_clk tree against a large core_clk tree would
cost hold buffers on every crossing, so the top's tree brings both clocks to the same insertion
at the west end. The skew between them comes from the top's first clock tree run and will be
entered here.

In shift mode every port has 4,000 ps of input and output delay against scan_clk.
