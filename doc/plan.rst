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
Window match           slice  NUM_WINDOWS (18) base-limit windows with tag and mask, the
                              size order between them, and the commit engine.
Directory client       slice  Request queue with its credit counter, response register.
Leaf table             slice  Four 256x64 SRAM banks (1,024 entries), SEC-DED check.
Rewrite and egress     slice  Header rewrite, permission check, four-entry output queue and
                              the egress register.
Directory              top    Four 256x64 SRAM banks, one round-robin arbiter and SEC-DED
                              check per bank, the 4x4 request and response crossbar.
Register port          top    AXI4-Lite front end (axi_clk), register file, staging
                              registers, error log, counters and interrupt (core_clk).
Configuration bus      top    Registered bus from the register file to each slice, and the
                              chains that carry read data and drop addresses back.
=====================  =====  ===============================================================

A slice sees only its own port. Everything that differs between the four copies enters through
slice ports, because the copies share one layout and the top cannot give them parameters.

Read data comes back to the register file on chains rather than one bus per source. The
register file has at most one operation open, so exactly one slice stage raises its done pulse,
or one bank its table done, in the cycle in which the register file samples the data. Each stage
passes its own result in that cycle and its neighbour's input in every other. Two chains meet at
the register file in the middle of the strip, one from slice 0's stage to slice 1's and one from
slice 3's stage to slice 2's, and the banks are chained the same way. The inputs at slices 0 and
3 and at banks 0 and 3 are tied to zero, so the half without the target delivers zero and the
register file ORs the two halves. Drop reports use chains of the same kind for their 62-bit
address. The error log keeps the lowest reporting slice, so slice 1's stage passes slice 0's
address when both report, slice 2's stage puts its own ahead of slice 3's, and the log takes
the west half whenever slice 0 or 1 reports. The report bits and classes of all four stages
still reach the log directly. A change of the log's rule, to a severity order for example,
would have to change the chains with it. Each chain is one multiplexer a bit per stage and has
no register, so the register file and error log see the data in the same cycle as they did over
four buses. Along the north strip one 64-bit, one 64-bit and one 62-bit bus then run in place of
four of each (whelk_atu north strip).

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
piece i of a request i cycles after the first, so the fourth piece of an aligned 4 KB read arrives
at cycle 13, as the testbench's workload run measures. The limit is 14 cycles, which leaves one
spare stage. A stage added later for timing (on the crossbar wires, for example) has to be paid
for by removing another one.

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

============  =========================  ==========  ======  =================================
Clock         Applied at                 Period      Mode    Reaches
============  =========================  ==========  ======  =================================
core_clk      core_clk                   1,111 ps    func    Everything except the AXI front
                                                             end.
axi_clk       axi_clk, generated from    2,222 ps    func    AXI front end, irq and error
              core_clk, divided by 2                         outputs.
scan_clk      core_clk                   10 ns       shift   Every scan flop on core_clk.
scan_axi_clk  axi_clk, with scan_clk's   10 ns       shift   Every scan flop on axi_clk.
              waveform
============  =========================  ==========  ======  =================================

The switch's clock unit divides core_clk by two. We declare axi_clk as a generated clock of
core_clk at its own port, so the paths between the two domains are timed as synchronous. Each of
them gets one core period in either direction, because the closest capturing edge of the other
clock comes 1,111 ps after the launch.

The two rising edges need not meet exactly at the pins. The block takes axi_clk up to 100 ps
late or 50 ps early against core_clk. A divider flop alone (DFFHQNx1 with 2.6 fF and a 20 ps
clock slew) delays axi_clk by 39 ps at FF and 84 ps at SS, so a clock unit that divides with a
flop and pads nothing lands inside the window at every corner. The constraints add the window
to the uncertainty between the two clocks, the late side to hold into axi_clk and setup into
core_clk and the early side the other way round, so every repair and sign-off times the
crossings against it. In shift each clock port carries a scan clock of its own for the same
reason, and the register port and the axi_clk scan chain count their port budgets from the
axi_clk port's clock, as the register port does in func. The window was set from the crossings'
slack: with 50 and 25 ps applied, flat timing found the crossings meeting axi_clk up to 107 ps
late and 68 ps early at FF, and further at SS (development build). Flat timing reports the
crossings' slack and the skew they meet on every run.

============  =========  =======  ============================================================
Mode          test_mode  scan_en  Clocks
============  =========  =======  ============================================================
func          0          0        core_clk and axi_clk as above.
shift         1          1        scan_clk and scan_axi_clk, one on each clock port. Clock
                                  gates are open and the reset synchronizers are bypassed.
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

We estimated about 5,500 flops per slice at 16 windows and 6,800 at 24. The slice's first
placement found 5,854 registers at 16 windows (5,870 scan flops after the swap) and 7,646 at 21
windows. At 18 windows the placed slice holds 6,198 scan flops, and the stitch puts 774 or 775 on
each of its eight chains (atu_slice sign-off, run 5), which leaves each chain about 22% of its
room.

The top's own logic holds 2,605 scan flops and the four synchronizer flops, against our estimate
of 2,500, most of them in the configuration bus registers beside each slice and in the
directory's queues and holding registers. The stitch put 835, 835 and 836 flops on the three
core_clk chains and 99 on the axi_clk chain (whelk_atu routing, run e). With one chain on axi_clk
the top has less room than the slice, but it still keeps about 16% of it.

Floorplan
---------

The top die is 521.964 by 183.87 um (whelk_atu north strip), about 2.8:1. The slices stand in
a row along the south edge, with the directory banks and the register port in a strip along the
north edge. Sketch of the top (not to scale, in um)::

             x=0                                                                      x=521.964
   y=183.87  +--------------------------------------------------------------------------------+
             |         egr0_*               egr1_*               egr2_*               egr3_*  |  north, M5
             |           +--+                 +--+                 +--+                 +--+  |
   west      | AXI       |D0>  register file, <D1|                 <D2|                 <D3|  |
   M4        |           +--+ error log,      +--+                 +--+                 +--+  |
             |                crossbar, the banks' logic                                      |
             |  stage 0 band         stage 1 band         stage 2 band         stage 3 band   |
             |  in each band the command registers above, the others below                    |
   y=117.99  |                                                                                |
             |  +-----------+ 11.988 +-----------+ 11.988 +-----------+ 11.988 +-----------+  |
             |  | slice 0   |        | slice 1   |        | slice 2   |        | slice 3   |  |
             |  | 118.044 x |        |           |        |           |        |           |  |
             |  | 113.67    |        |           |        |           |        |           |  |
             |  +-----------+        +-----------+        +-----------+        +-----------+  |
   y=4.32    |  input buffers, ten rows                                                       |
   y=0       +--------------------------------------------------------------------------------+
                      ing0_*               ing1_*               ing2_*               ing3_*      south, M5

Slice p is placed at x = 6.912 + 130.032 p, y = 4.32, and none of the slices is rotated or
mirrored. The floorplan script reads the slice's size from its LEF and takes the slice pitch as
the longest step of the 0.432 um placement grid that leaves a channel of at most 12 um. With the
slice 118.044 um wide that is 130.032 um, so the channels are 11.988 um. Four slices and three
channels take 508.140 um, and 6.912 um at each end make the die 521.964 um wide. Below the
slices lie the core margin (1.08 um), ten rows (2.7 um) for the top's input buffers, since every
switching port needs a buffer of the top level, and the slices' 0.54 um halo. Those 4.32 um, the
slice's 113.67 um, the north strip's 64.8 um and the core margin of 1.08 um make the die
183.87 um high. The strips beside and between the slices are soft keep-outs. Left open, the west
strip filled with register port logic whose wires overflowed on their way up (whelk_atu routing,
run a).

The north strip is 64.8 um high. Bank b is placed at y = 140.4, flush with the core's north
edge, over the east end of slice b (x = 108.432 + 130.032 b). The slice has no pins there,
since its egress pins end 25.6 um short of its east edge. Each bank's pins face the register
file, crossbar and error log, which gather between banks 0 and 1: banks 1 to 3 face west, and
bank 0 is mirrored about the vertical axis and faces east. The bank blocks M1 to M4 only, and
wires pass it in the 22.5 um under it or over it on M6. Each stage of the configuration bus is
held in a band of the rows under the banks, from its slice's first configuration pin to 16 um
past the last, together with the logic that only its registers feed, such as the inverters
behind their QN outputs. Inside the band the command registers (op, address and write data)
take the rows from 10.8 um above the band's floor and the other registers the rows below, so
that the write data broadcast to the four stages and the two return chains run in rows of their
own; the command registers' wires drop to the slice's pins on M5. The AXI front end and the reset
synchronizers are held in a column 12.96 um wide at the west edge, next to their pins. The
crossbar, register file and error log each talk to all four stages or banks, so they are left
free above the band rows. Each bank's own logic (read data registers, ECC check, arbiter) is
left free too and gathers beside the crossbar, whose requests and responses it serves: held in a
column beside its bank it crossed the banks with its data after the registers in place of before
them, and the overflow after the first route rose from 8 and 6 tracks to 22 and 21 (whelk_atu band
rows, tries h3 and h4). The band rows outside the bands hold no cells, and neither do the rows
under each bank and 4 um to either side, where the rows are cut, so that no rail and no rail via
up to the M5 straps takes tracks from the wires that pass the bank. Beside each bank 2.16 um
stay free on both sides.

The layout tool keeps every cell that is not a member out of a band. Bands of the strip's full
height left the cluster only the space around the banks, where it stood across bank 1 and
overflowed in the rows under it, and the inverters and repair buffers of a band lined its edge
in one column. Together with the read return chains, the layout above took the global-route
overflow from 867 tracks to 7 (whelk_atu north strip). The last seven lay where every register
of a stage sat at the band's floor with the broadcast and the chains in the same rows, where the
cluster sat in the band rows west of bank 1, in the columns of the rail vias under the banks, and
where bank 0's read data crossed the bank to registers east of it; the split bands, the free
band rows, the cut rows and bank 0's mirroring took it to 0 (whelk_atu band rows). The margin
is thin: with the command rows from 11.88 um in place of 10.8 um three gcells that a bank half
covers read one track over, so the global route stage stops the flow whenever any overflow is
left after its repair.

Inside a slice the four leaf banks (16.72 by 42 um each) stand in two columns along the west and
east edges, at x = 1.296 and 100.224, as close to the core's north edge as the 2.16 um grid
allows (banks 0 and 2 at y = 69.12, banks 1 and 3 at y = 25.92). The macro's pins are all on M4
along one edge, so the west pair is mirrored about the vertical axis and both columns face the
centre. No macro is rotated. Below the banks the slice is free across its full width for 25 um.
The splitter and the window match sit there and between the lower banks, next to the header
pins, and ECC, rewrite and the output queue sit in the north centre, under the pins for egress,
directory and configuration::

   north, M5, west to east: cfg_*, core_rst_n, test_mode, scan_*, core_clk, dir_*, egr_*
   y=113.67  +------------------------------------------------------+
             | +-------+                                 +-------+  |
             | | L0 MY |>  ECC, rewrite, output queue   <| L2 R0 |  |
             | |       |   egress register               |       |  |
             | +-------+   directory request, response   +-------+  |
             | +-------+                                 +-------+  |
             | | L1 MY |>  window match and select      <| L3 R0 |  |
             | |       |                                 |       |  |
             | +-------+                                 +-------+  |
   y=25.92   |                                                      |
             |   splitter, input and skid registers                 |
   y=0       +------------------------------------------------------+
             x=0               south, M5: ing_*               x=118.044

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
14 mV in all. The slice is judged fed at its M6 supply pins, and the top at its M9 supply pins,
which are the whole length of every M9 strap (21.6 um pitch). No feed points were set to stand
for the switch's bumps, so the top's figure is more favourable than a bump array would give.

Each of the 20 SRAMs counts 2.5 mW, 50 mW in all. At 0.70 V that is about 14 mA per slice from
its four leaf banks and 71 mA for the block. On the workload at TT the slice reads 23.06 mW and
puts 20.23 mW of it in the banks, so the slice's own logic takes about 2.8 mW (atu_slice
sign-off, run 5). The top's own cells and its four directory banks take 22.79 mW, 20.21 mW of it in the banks
(whelk_atu sign-off, run 2), and the block draws 115.05 mW with the four slices (whelk_atu
sign-off, run 3). The SRAM supply pins are M4 stripes across the macro, so each bank gets M5 straps over
it with vias down to M4. Above M6, the vias between M6 and M7 and between M8 and M9 need a wider
cut pitch than the grid generator's default, and M8 and M9 need a resistance, which the platform
leaves out.

================  ==========  ===============  ===============================
Level             Budget      Static drop      Run
================  ==========  ===============  ===============================
atu_slice         0.5%        0.20% VDD,       atu_slice sign-off, run 5
                              0.19% VSS
whelk_atu         1.5%        1.04% VDD,       whelk_atu sign-off, run 3,
                              1.00% VSS        with the slices' current
Block             2%          1.24%            sum of the two
================  ==========  ===============  ===============================

The slice's M5 and M6 straps at a pitch of 4.32 um meet its share with room, so no denser grid
was needed.

Sizes and margins
-----------------

Cell budget
~~~~~~~~~~~

=============  ========  ========  ===================================================
Part           Planned   Placed    Notes
=============  ========  ========  ===================================================
Window match   8,800               About 550 cells per window at 16 windows, not
                                   counted on its own after placement
Rest of slice  12,200
Slice          21,000    20,905    Placed four times, 18 windows
Top            13,000    13,878    Directory, crossbar, register port, drop counters
Block          97,000    97,498    4 x slice + top, and 20 SRAMs
Spare cells    about 1%  910       4 x 196 in the slices and 126 at the top, apart
=============  ========  ========  ===================================================

The placed counts are those of the release 1.4 run, without the spare cells, which the cell
count script counts apart (98,408 with them). The paragraphs below tell how the count came to
NUM_WINDOWS = 18.

Cells are counted by the cell count script as standard cells in the placed databases, without
taps, fill and decap, with each slice counted four times. The placed counts are those of the
placements in atu_slice sign-off run 5 and whelk_atu routing run e, at 18 windows, and come to
656 under the target. NUM_WINDOWS (12 to 24) is the slice's sizing parameter, set once to the
value whose count comes nearest 97,000.

The slice's first placement, at 16 windows, held 18,585 cells. With the top's estimate of 13,000
that gives 87,340, about 9,700 short, which at the planned 2,200 cells a window pointed to 20 or
21 windows. The RTL was first committed at 21 windows and placed at 22,317 cells, and the top
held 13,291 (whelk_atu first placement, run e), so the block came to 102,559, about 5,600 over.
NUM_WINDOWS was then set to 20.

The RTL changes that followed added about 1,000 cells to each slice, and at 20 windows the block
grew to 101,291 placed cells (4 x 22,096 + 12,907), 4,291 over. We placed the slice at 19 and 18
windows on the same outline, which gave 98,491 (4 x 21,396) and 96,419 (4 x 20,878). One window
is thus 520 to 700 slice cells, and 18 windows come nearest 97,000 (atu_slice window count), so
NUM_WINDOWS is now 18. The outline was then sized again from the area placed at 18 windows.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of standard cells, taps and macros over the core area, and must be 52% at
RTL freeze. The core area therefore follows from the cell area:

   core area = (cell and tap area + 4 x 702.24 um\ :sup:`2`) / 0.52

The four leaf banks take 2,809 um\ :sup:`2` by their LEF outline. The planned slice of 110 by
106 um came out at 57.0% in the slice's first placement (16 windows), so we kept the aspect ratio
and grew the outline to 115.24 by 110.97 um (52.1%), and then to 122.69 by 118.26 um (52.0%) for
the RTL at 21 windows. The outline used at 20 windows was only 50.9% full at 18 windows, so it
was shrunk with the same aspect ratio. The slice is now 118.044 by 113.67 um, both sides whole
sites and rows, and the floorplan check reads 52.1%: cells 3,875 um\ :sup:`2`, taps
44 um\ :sup:`2` and macros 2,809 um\ :sup:`2` over a core of 12,922 um\ :sup:`2` (atu_slice
window count). The 20,831 cells thus average 0.186 um\ :sup:`2`, against the 0.155 um\ :sup:`2`
that we planned. The clock tree and hold buffers raise the utilization to 54.1% after routing
(atu_slice sign-off, run 5).

The height holds the two banks of a column (84 um, at the north edge) and 25 um of rows below
them, and the width holds two bank columns (33.4 um) with 82 um of logic between them. A change
of slice width moves the die width by about four times as much.

Pins against edge lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Pins on the north and south edges are on M5, and those on the west edge on M4. Both layers have
a pitch of 0.048 um in the kit's technology LEF, and the pin scripts keep four tracks (0.192 um)
between neighbouring pins. The span in the table is the pin count at that spacing.

=========  =====  ===================================================  =====  ==========  ==========
Level      Side   Ports                                                Pins   Span        Side
                                                                                          length
=========  =====  ===================================================  =====  ==========  ==========
whelk_atu  south  ing{p}_*                                             584    4 x 28 um   522.0 um
whelk_atu  north  egr{p}_*                                             616    4 x 30 um   522.0 um
whelk_atu  west   s_axil_*, irq, err_*, clocks, resets, test, scan     195    37 um       58.3 um
atu_slice  south  ing_*                                                146    28 um       118.0 um
atu_slice  north  egr_*, dir_*, cfg_*, clock, reset, test, scan        472    91 um       118.0 um
=========  =====  ===================================================  =====  ==========  ==========

Each top port's 146 ingress and 154 egress pins stand straight in front of the slice pins that
they feed. The top's west pins are kept to the 58.3 um of edge beside the north strip, where the
register port sits. On the slice's north edge the configuration bus (280 pins) comes first from
the west, and the egress pins last. In the slice's abstract (atu_slice sign-off, run 5) the north
pins run from x = 2.0 to 92.5 um, so they pass over the west bank column, which blocks M1 to M4
only.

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

All slice budgets are against core_clk, and the 30 ps of uncertainty comes out of the slice's
part. The minimum delays are derived below. For scale, the kit's LVT cells at SS give an SDFH clock-to-output
of 70 to 85 ps and a BUFx4 delay of 30 to 55 ps at the loads in question, so the slice needs
about 160 ps of its 311 ps on the egress side, uncertainty included. The south strip's buffer and
a few micrometres of wire take about 30 ps at SS, and the north strip's 58 um with a buffer about
50 ps, so the top's shares of 40 and 80 ps hold some margin. egr_ready is the tightest
slice input, because it enables the egress register and the queue's read side and must be
buffered as a tree right at its pin.

These estimates were low on the egress side. In the top's first placement (run d) the slice's
model took 358 ps from its clock to egr_hdr against the slice's 281 ps after uncertainty, and
the top's two buffers across the north strip took 97 ps against its 80 ps. With the slice's
egress outputs driven harder, the header outputs met by 98.5 ps (run e). The routed figures
follow below.

Minimum delays at the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum side of each boundary group follows from the other side's earliest launch (its
clock arrival at FF or SS, its clock-to-output and the shortest wire) or, for the slice's outputs,
from the top's latest capture. Flat timing measures both against the mean clock arrival at each
slice's own registers, for every slice and boundary group. The budget of a registered group is
the worst figure of the four slices at FF and SS over every routed top on record, less 5 ps for
later layout changes, rounded down to 5 ps. The first derivation rested on one top (boundary
minimums). The release 1.0 top and the top of run g (whelk_atu north strip) then moved the
reset input and the configuration outputs beyond their budgets, so both were derived again from
all three. In ps, each figure the worst of FF and SS:

==========================  ======================  ========  =======  =====  ======  =======
Group                       Other side              Boundary  Release  Run g  Budget  Release
                                                    run       1.0                     1.2
==========================  ======================  ========  =======  =====  ======  =======
dir_rsp_* (in)              response registers,     63.8      67.2     71.8   45      63.4
                            ECC
cfg_* (in)                  stage registers         15.4      20.0     15.9   10      16.6
core_rst_n (in)             stage register          72.8      88.4     44.6   35      71.5
scan_in* (in)               chain ends, scan pins   31.7      22.0     9.3    0       11.6
ing_* (in)                  port and port buffer    0.0       -14.0    -5.7   -10     -0.6
egr_ready (in)              port and port buffer    0.0       -6.8     0.1    -10     3.0
dir_req_* (out)             request queues          16.8      31.3     20.0   10      22.6
cfg_* (out)                 clock-gated stage       -2.4      -21.3    -22.2  -30     -31.5
scan_out* (out)             chain heads, scan pins  36.1      24.0     33.2   0       39.7
ing_ready (out)             port buffer and port    8.7       -0.1     4.3    0       2.3
egr_* (out)                 port buffer and port    8.7       -15.8    9.5    0       -3.5
==========================  ======================  ========  =======  =====  ======  =======

The slice met the two new budgets without a buffer, because its own hold slack at FF was 64.2
ps on core_rst_n and 35.1 ps on the configuration outputs before the change. The header groups
are not derived but set, and the top has to keep them. In release 1.0 it did not on three of
them, by up to 16 ps, and in run g it does on all four (the whelk_atu north strip record).

Release 1.2 keeps every budget but two, both on slice 1 at SS: the configuration outputs read -31.5
ps against -30 and the egress outputs -3.5 ps against 0. On the extracted wires slice 1's registers
see the clock 10 to 14 ps ahead of the other slices' and about 8 ps ahead of the mean of all
registers (see Clock insertion at the header ports). At FF the same groups read -15.2 and +3.0 ps.
Flat timing meets hold on every such path in both modes and corners, so no path fails, but the
slice was signed off against minimums that the top does not keep there. The configuration budget is
left for the next derivation, and the egress budget asks the top to judge the slices' trims again
on extracted wires.

For an output the figure is the minimum output delay that the top allows. The same minimums hold
in shift mode, because scan_clk reaches both sides through the same trees. The scan ports keep
0, since shift times them from 0 at the top's scan pins. The header inputs get -10 ps, so that
the slice pads them for an arrival ahead of its mean, where its own ingress paths have room. The
top's share of the header budget is a port buffer, and after the top's tree stage those nets take
no further hold buffers. Flat timing in both modes at both corners then proves the boundary.

The routed top's share on the ingress side is the port's driving cell and its buffer, 45 ps at SS
against the 40 ps above. A slice budget of 770 ps, which would give the top that much, left the
slice 23 ps short after its own repair, so the budget stays at 760 ps and the slice's margin on
those paths covers the difference (boundary minimums).

Clock insertion at the header ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets count from the mean arrival at its own registers, which comes one internal
insertion delay after the clock reaches the slice's core_clk pin. The top's budgets count from the
mean arrival at the top's registers. If the top's tree delivered the slices' clock pins at the
same time as its own registers, the egress data would leave one slice insertion late and fail the
720 ps output delay by that amount.

The top's tree therefore delivers the slices' clock pins early by the slice's insertion, and
this also keeps the slice's directory and configuration ports in step with the top's registers.
The tree builder takes the slice's insertion from the slice's timing model and aims each pin at
the latest register inside. The trims then add delay buffers at each slice pin until the
slice's mean arrival, which the slice's views give beside each timing model, meets the mean of
the top's registers at SS.

We first budgeted the slice's internal insertion at 150 ps. The slice's tree came to 227 ps of
mean insertion at SS in the project's clock tree check, and to 184 ps after its clock gates were
copied to their register groups and its clock pin was driven as the top drives it (atu_slice
clock tree). A tree of five BUFx12f-class stages takes about 150 ps before wires at SS, so
150 ps is out of reach. The budget is what the top's tree needs: before its trims, the top's tree
reaches the slice pins at about 300 ps at SS and its own registers at about 500 ps, so it feeds
a slice insertion of up to about 200 ps, as the slice's views measure it, without a deeper tree,
and adds delay buffers for less. The check reads the slice with a BUFx8 on its pin, which adds
about 16 ps. The budget is 200 ps in the check's terms, which leaves the top about 15 ps. A longer
slice tree also costs the boundary paths their derated share, 5% of the clock path that they do
not share on each side, or about 1 ps for each 10 ps of insertion. The arrivals on extracted
wires after the ECO, as flat timing reads them (release 1.2), are:

=================================  ==============  ==============
Registers                          SS, late (ps)   FF, early (ps)
=================================  ==============  ==============
top, core_clk (2,512)              404 - 445, 424  211 - 233, 224
top, axi_clk (101)                 426 - 428, 427  221 - 223, 222
u_slice0 (6,202)                   432 - 458, 440  228 - 243, 233
u_slice1                           418 - 444, 426  220 - 235, 225
u_slice2                           429 - 455, 437  225 - 241, 230
u_slice3                           428 - 455, 436  229 - 244, 234
=================================  ==============  ==============

The second figure of each cell is the mean. The slice's views give a mean insertion of 168.8 ps at
SS and 102.1 ps at FF, and the trims added no more than two delay buffers at any slice pin. A trim
buffer is worth about 17 ps and the trim stops within half of one, on the wires that placement
estimates. On the extracted wires the slices then spread further: in release 1.2 the tree stage
read slice 1 8 ps ahead of the top's registers and slice 0 6 ps behind, and flat timing reads slice
1 2 ps and slice 0 16 ps behind them, so slice 1 comes 10 to 14 ps ahead of the other slices, where
in release 1.1 it came last. That put two of slice 1's boundary groups outside their minimums at SS
(see Minimum delays at the slice boundary).

The register counts include the four SRAM clock pins of each level. Of the clock trees the ECO
changes only the axi_clk delay chain, so the core_clk arrivals are the same before and after it.

Flat timing, with the top's and every slice's netlist and parasitics against the top's
constraints, meets every header group and every mode and corner (release 1.2):

=====  ======  ============  ==========
Mode   Corner  Setup         Hold
=====  ======  ============  ==========
func   SS      +13.8 ps      +30.2 ps
func   FF      +175.2 ps     +9.6 ps
shift  SS      +5,327.0 ps   +30.2 ps
shift  FF      +5,641.8 ps   +9.6 ps
=====  ======  ============  ==========

==============================  ==========================
Header group                    Worst of four ports, SS
==============================  ==========================
ingress inputs                  +13.8 ps
ingress ready                   +56.7 ps
egress ready                    +28.4 ps
egress outputs                  +54.8 ps
==============================  ==========================

The egress registers therefore stay in the slice, and the spare pipeline stage is kept. The
ingress inputs have the least room, because flat timing counts their budget from the mean of
every register, the slices' included.

Directory round trip
~~~~~~~~~~~~~~~~~~~~

The round trip through the crossbar takes stages 4 to 6. The longest wire runs from slice 0's
directory pins to the west side of bank 3, about 375 um across and 15 to 57 um up to the bank's
pins.

=====  ==================================  =============================================
Stage  Path                                Budget within 1,081 ps
=====  ==================================  =============================================
4      Slice request flop, crossbar wire,  250 ps in the slice, then up to 375 um of
       arbiter and address mux, bank       buffered wire and the arbiter, with 50 ps of
                                           SRAM setup (estimate)
5      Bank read to the holding register   240 ps clock-to-output (estimate), the buffered
                                           wire to the holding register and its setup
6      Holding register, SEC-DED over 26   ECC, field select and up to 375 um of wire in
       bits, return to the slice           the top's 861 ps, 250 ps in the slice
=====  ==================================  =============================================

The plan first put each holding register within 20 um of its bank. The layout leaves the banks'
logic free (see Floorplan), and it gathers beside the crossbar, so in release 1.2 the read data
wires run on average 18 to 98 um from bank pin to holding register, 131 um at most where the
wire is unbuffered, and further with a repeater. The bank read has no row of its own in the risk
tables below; flat timing times it with every other path of the level.

The leaf path in the slice is shorter. Stage 7 runs from the response register to a leaf bank
within the slice, and stage 8 is an SRAM read (240 ps, estimate) and a syndrome over 52 bits.
The match stage, the split loop and the crossbar were expected to run closest to the period,
since the block has no faster Vt than LVT to swap to. In the slice's first placement (16 windows,
ideal clocks) the window compare missed by 5.9 ps, because synthesis maps the 42-bit magnitude
compare as a ripple of 20 AO332 and OA332 gates.

Margins of the known risks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make risk-slack`` times each known risk after routing, setup at SS and hold at FF, with one
corner a session and the extracted parasitics, and fails on a risk whose registers it cannot
find. The slice is timed alone against its own budgets, and the top flat with every slice's
netlist and parasitics, which is what counts across the boundary. Figures marked with an
asterisk start or end at an SRAM and rest on its typical view (release 1.4 run):

=======================  ==========  ==========  ==========================================
atu_slice, alone         Setup, SS   Hold, FF    Worst setup path
=======================  ==========  ==========  ==========================================
window compare           +42.9       +31.5       u_match window fields to select_too_far
priority select          +124.1      +36.9       u_match.select_hit to u_select.selected_lookup
split loop               +173.1      +49.9       u_splitter.in_hdr to the skid register's gate
directory response       +20.5       +55.5       dir_rsp_valid to u_context.response_block
leaf ECC                 +96.7 *     +231.8 *    leaf bank read data to u_leaf.stage9_parity
configuration write      +27.5       +11.7       cfg_wdata to u_config.wdata
whole level              +6.4        +10.1       egr_ready to a copied egress clock gate
=======================  ==========  ==========  ==========================================

=======================  ==========  ==========  ==========================================
whelk_atu, flat          Setup, SS   Hold, FF    Worst setup path
=======================  ==========  ==========  ==========================================
crossbar request         +157.2 *    +113.0 *    slice request valid to a bank's address
crossbar queue           +157.0      +94.5       slice request index to a request queue entry
directory response       +70.0       +99.8       bank read register to a slice's response
directory bank read      +542.7 *    +161.5 *    bank 3's read data to its read register
directory bank access    +251.2 *    +44.3 *     crossbar queue state to bank 1's address
configuration bus        +612.4      +35.7       stage write data to the slice's u_config
return chains            +164.7      +47.2       bank read register to u_regfile.core_rdata
register port            +273.4      +19.7       u_axi_frontend command to u_regfile
whole level              +3.1        +10.1       ing3_valid to u_slice3's input gate
=======================  ==========  ==========  ==========================================

The slice's egress and the block's ingress inputs run closest, and the directory response
closest among the named risks of the slice. The directory bank read keeps 543 ps although bank
3's read registers stand up to 289 um from the bank, since the SRAM's output leaves early in the
cycle. Release 1.2's figures were: slice whole level +13.8 and +9.6 ps, block whole level +13.5
and +9.6 ps (release 1.2 run); the loss in release 1.4 is given in its run record.

Register port
~~~~~~~~~~~~~

The AXI4-Lite signals, irq and the error outputs have 1,000 ps of input and output delay against
axi_clk (2,222 ps). That leaves 1,192 ps after uncertainty, and the front end sits next to its
pins at the west end, so these paths are short. The crossings between the front end and the
register file get one core period each. A small axi_clk tree against a large core_clk tree would
cost hold buffers on every crossing, so the top's tree brings both clocks to the same insertion
at the west end. The axi_clk tree of 101 registers at the west pins ends far ahead of core_clk, so
its root gets a chain of BUFx12f delay buffers, and the ECO stage measures the gap again on
extracted wires and takes buffers off the chain where axi_clk came out late. In release 1.2 the
chain has 22 buffers, and after extraction axi_clk came out 39 ps late, so the ECO took two
off. The axi_clk registers then see the clock at 426 to 428 ps at SS, against 404 to 445 ps for
core_clk, and the paths between the two clocks meet setup and hold in flat timing. Over its own
registers the top reads 404 ps of mean latency and 35.8 ps of skew at SS (release 1.2).

In shift mode every port has 4,000 ps of input and output delay, against scan_axi_clk for the
register port, irq, the error outputs and the axi_clk chain's scan_in[35] and scan_out[35], and
against scan_clk for the rest. The tester holds both resets released through shift, so the
constraints hold core_rst_n and axi_rst_n at 1 in that mode. Left free, their ports took hold
padding for shift that broke their functional 300 ps bound.

Release 1.3: per-port drop counters
-----------------------------------

Release 1.3 adds CNT_DROPS_PORT0 to CNT_DROPS_PORT3 (see the interface specification, Register
map). The block was already handed off, so the change is made as a functional ECO on the routed
top that the release 1.2 sign-off judged. The slices are untouched, and no cell of the release
moves or goes. The released RTL, testbench, constraints and flow stay as they are, and the patch
in eco/ is applied to a copy.

Logic
~~~~~

A new module, atu_drop_count, sits beside the error log and holds the four 32-bit counters.
Counter p counts drop_out[p], the drop event that the stage register of slice p already sends to
CNT_DROPS, and a write to its address clears it. A plain 32-bit incrementer is a carry chain of
about 30 gates, and in the first try it missed 900 MHz by 722 ps at SS. Each counter therefore
keeps one flag a nibble that says the nibble is all ones. The carry into a nibble is the drop
ANDed with the flags below it, all from flops, so a drop passes one AND gate and a 4-bit
increment. The flags cost 32 flops.

The register file decodes 0x0040 to 0x004C, returns the selected counter in the cycle that loads
its read data, no longer answers SLVERR there, and strobes the clear from a registered write
enable, as for the other counters. On the layout, only two of its registers change behaviour:
the read data and the error flag. For the new addresses the released logic gives 0 and 1 in the
loading cycle, so an AO21 on each data bit ORs in the counter, and an AND2 clears the error
unless the write's strobes are short.

Estimate
~~~~~~~~

The estimate comes from the resynthesized patched RTL and the patch of the read path. It was
written before the release run, which gives the measured figures.

======================================  ===========  ===================================================
Item                                    Cells        Source
======================================  ===========  ===================================================
Counter and write-enable flops          160          128 count bits, 32 nibble flags
Their input logic                       613          cones copied from the resynthesized netlist
Read path                               147          four AO22/NOR2/AO21 cells a bit, decode
Repair buffers                          about 260    hold on the new scan links and counter inputs
Cells added                             about 1,180
Nets rerouted                           about 1,350  one a new cell, and about 170 changed nets (clock
                                                     leaves, scan enable, spliced data inputs, chains)
======================================  ===========  ===================================================

The ECO's own sign-off configuration held cells_added to at most 2,300 and nets_rerouted to at
most 2,600, just under twice these estimates, and cells_moved to 0.

Method
~~~~~~

The ECO stage reads the release's routed database and first judges the slice clock trims again
on extracted wires (see the next section). A script compares the resynthesized netlist with the
release's and copies the fan-in cone of every register that the release lacks, joining the cones
to the release's registers by name. The new cells start at the mean of the pins that they share
a net with and are legalized on free sites with every release cell locked. Each new flop joins
the nearest leaf of the core_clk tree that takes no more than six extra loads, and the new flops
go into the top's three core_clk chains, one group a chain, spliced in ahead of the nearest chain
flop. The chains grow from about 835 to about 890 flops. The new and changed nets are routed
incrementally. Timing repair then runs on extracted wires, in functional mode and then in scan
shift, and may touch only the new cells and the nets that the ECO made or changed, so every
other path keeps the timing that the release 1.2 sign-off judged.

Slice clock trims
~~~~~~~~~~~~~~~~~

Release 1.2 left two boundary groups of u_slice1 outside the slice's minimums at SS, because the
tree stage trims the slice clock pins in whole BUFx12f stages (about 17.5 ps) judged on estimated
wires. The ECO stage measures every boundary group of every slice on the extracted wires, as flat
timing reports them, and where a slice comes within 2 ps of a minimum it tries smaller sizes and
the other threshold voltage on that slice's own trim buffers, never a larger cell, so that the
buffer stays where it stands. The choice with the largest smallest margin over both corners wins.

Release 1.4: a new base with spare cells
----------------------------------------

Release 1.4 is the base of the next tape-out. Its RTL takes in the per-port drop counters that
release 1.3 added by ECO (atu_drop_count beside the error log, the register file's decode of
0x0040 to 0x004C), unchanged, and nothing else in the RTL changes. Both levels go through the
whole flow and sign-off again, with spare cells designed in, so that a fix found after the base
layers are made can be a metal-only ECO (release 1.5). Release 1.3 is built from its own release
commit (README, Releases).

Spare cells
~~~~~~~~~~~

A layout stage after the macros and before global placement (``flow/common/spares.tcl``,
database 4_1_spares) places clusters of spare cells, fixed, so that placement, repair, the clock
trees and routing work around them. Every cell and net of a cluster is named ``spare_NN_*``.

Mix. A cluster holds 14 cells: two scan flops, two inverters, two NANDs, a NOR, an AOI, an OAI,
an XOR, an AND-OR cell that serves as a multiplexer, a buffer, and its own tie-high and tie-low
cell. For each function the stage takes the master that the level's netlist uses most, as RVT
(the scan flops are the design's scan flop master, SDFHx1). A metal-only fix most often needs a
flop, an inverter or a two-input gate, so those come twice; the rest come once. Inputs are tied to
the cluster's tie cells (NAND, AOI, OAI and AND-OR high, the rest low) and outputs are open. The
spare flops' clock, scan enable and scan input are tied low too, so they load no clock tree and
stand in no scan chain. The gates and tie nets are dont_touch, so that no repair resizes, buffers
or removes them; the flops are left without it, which would stop the tree builder.

Amount. About 1% of each level's standard cells. Release 1.3 placed 20,835 cells in the slice and
12,653 at the top, so the slice gets 14 clusters (196 cells) and the top 9 (126 cells).

Place. Clusters stand on a regular pitch over the standard-cell area (slice 29 x 28 um, top 100
um in x over the north strip), where a free two-row site within reach exists, and one beside each
unit that late changes most likely touch, at the centre of its cells in a trial global placement
that the stage then undoes: in the slice the configuration registers, window match, splitter and
rewrite control; at the top the register file, error log, drop counters, crossbar arbiters and
the AXI4-Lite front end. Macros with their halos, placement blockages and regions are keep-outs,
so none stands in the top's band rows or the rows kept free under and beside the banks.

Utilization. The slice outline stays 118.044 x 113.67 um. The floorplan check reads 52.1% without
the spares and 52.3% with their 26 um\ :sup:`2` (release 1.4 placement). At the top the spares
take 17 um\ :sup:`2` of the north strip.

axi_clk delay chain
~~~~~~~~~~~~~~~~~~~

The chain at the axi_clk root only has to be slow and ends on one pin, the axi tree's root
buffer, so its cell is chosen for the longest stage that still follows the core tree from SS to
FF. In a chain of its own cell (``scripts/buffer_chain.py`` on the kit's Liberty), BUFx4 gives
25.6 ps a stage at SS and 14.7 at FF, BUFx8 23.3 and 13.7, and BUFx12f 16.1 and 9.6, ratios of
1.74, 1.70 and 1.68. A chain of 13 BUFx4 met core_clk at SS and left axi_clk 12 ps ahead at FF,
and flat timing in shift then missed hold at FF on the register port's outputs by 1.7 ps. The
chain is therefore built of BUFx8: 16 at the tree stage, trimmed to 14 on extracted wires, against
22 BUFx12f in release 1.3. The release record gives the arrivals and the clock power.

Risks
~~~~~

The top's risk table gains the directory bank read (the bank's read data to its read register)
and the bank access (the bank logic and crossbar into the SRAM's address and control pins). The
bank's read registers are placed with the logic they feed; in the release 1.4 development layout
bank 3's stand up to 289 um from its bank.


Release 1.5: saturating drop counters by a metal-only fix
---------------------------------------------------------

From release 1.5 each per-port drop counter stops at 0xFFFFFFFF (interface specification, Register
map). The base layers of release 1.4 are made, so the change is made with its spare cells, rewired
on metal and vias alone, with every cell of the base in its place. The RTL, model and bench change
is a patch in ``eco/`` that make applies to a copy of release 1.4's sources, and the resynthesized
copy is the netlist that equivalence holds the fix to.

The logic
~~~~~~~~~

A count is 0xFFFFFFFF when the seven lower nibble flags are set and the top nibble is all ones. A
drop reaches the lower four nibbles directly and the upper four through the first carry, the drop
AND full[3:0]. We gate both where they enter the rest of the counter, with the rest term R, the AND
of full[6:4] and value[31:28] (seven bits):

- The cell where the drop meets full[3:0] (the AND5 or OR5 of the first carry) has its drop input
  tied to the value that a drop gives, so its output becomes full[3:0] alone, early and drop-free.
- The inverted drop of the lower nibbles becomes drop_n = NOT drop OR (full[3:0] AND R), one AND-OR
  cell. Where the lower nibbles also take the true drop, an inverter of drop_n feeds them.
- The first carry becomes NOT (drop_n OR NOT full[3:0]), one NOR, and an inverter of it where the
  counter takes the inverted carry.
- R is a NOR3 (AOI211 with one input high) of two inverted pairs (NAND2 of the bits' true values)
  and one inverted triple (a NAND2 of a NOR-type pair of the inverted values and a third bit).

So each counter takes 9 or 10 gates: one AO22, one AOI211, three NAND-type gates, one or two
NOR-type gates and one or two inverters, and a spare BUFx4 where its entries lie over 30 um from the
gate that drives them. An 11-input AND of every flag and the top nibble, gating the drop alone,
needs about 36 gates, more than the five clusters within 60 um of the counters hold, and the
first layouts of that form missed by up to 1.2 ns on the wires to the farther clusters.

Spares chosen
~~~~~~~~~~~~~

``flow/whelk_atu/eco_plan.py`` finds the entries by function in release 1.4's netlist, gives each
counter a home cluster (least total distance) and takes for each gate the nearest spare of a
function that can make it, from the home cluster first. Its output, committed as
``flow/whelk_atu/eco/spares_used.tsv``, is:

=======  ============  ==============================================================
Counter  Home cluster  Spares
=======  ============  ==============================================================
0        03            8 in cluster 03 (AO22, AOI211, NOR2, OAI22, 2 NAND2, 2 INV),
                       NAND2 in 02
1        07            9 in cluster 07 (AO22, AOI211, NOR2, OAI22, 2 NAND2, 2 INV, BUFx4),
                       NAND2 in 01
2        04            8 in cluster 04 (AO22, AOI211, NOR2, OAI22, 2 NAND2, INV, BUFx4),
                       NAND2 in 01
3        02            8 in cluster 02 (AO22, AOI211, NOR2, OAI22, NAND2, 2 INV, BUFx4),
                       AO22 and OAI22 in 01
=======  ============  ==============================================================

That is 38 of the top's 126 spares, from clusters 01, 02, 03, 04 and 07, with no flop used. The
estimate of nets rerouted is 92: 38 new nets (the spares' outputs), the 44 existing nets that gain a spare
input or lose an entry (bit values, drop and carry nets) and the 10 tie nets whose spare inputs
move. The ECO configuration's goal is twice that, 184, with no cell added, removed, moved or
resized.

Routing
~~~~~~~

The router moves neighbouring wires to make way, which in a first try rerouted 50 nets that the fix
does not touch. The stage therefore holds every other net as fixed wiring of its own shapes while
it routes the changed nets on M2 to M7, and takes only their new wires into the DEF. A via from M2
onto each joined pin is unavoidable, since every pin of the kit's cells lies on M1; the frozen
check counts those vias as changes on M1, so the changed nets whose vias differ are excepted there
(a list written from the routed result and checked against the committed one), and the
changed-mask report shows whether the M1 mask itself changes.


Release 1.6: power recovery on a new base
-----------------------------------------

Release 1.6 is a new base whose RTL carries release 1.5's saturating drop counters (the patches of
release 1.5 applied to ``rtl/``, ``model/`` and ``tb/``), and whose layout takes power out of both
levels without giving timing margin away. RVT and LVT stay free to use, SLVT stays out.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The project's power report (``make power-report``) reads each routed level in the layout tool
with its extracted parasitics and the activity of sign-off's workload run, and splits the power
by group and the leakage by threshold voltage and role. On release 1.5's release build
(``runs/power/release_1_5/report.txt``) it gives, for the flat block of the top's own cells and
four slices:

==============================  ===========  ==========================================
Group, TT, workload             Power (mW)   Note
==============================  ===========  ==========================================
SRAM macros                     51.15        the model, before the 2.5 mW allowance a bank
Register clock pins             7.45         27,561 registers, every one clocked each cycle
Clock tree and its nets         6.63         1,157 buffers, all LVT
Clock gates                     0.42         642 gates, 567 of them LVT
Rest of the registers           0.61
Combinational logic             1.24
Outside the SRAM macros         16.41        the figure that release 1.6 is judged on
==============================  ===========  ==========================================

Standard-cell leakage at SS 0.63 V 100 C is 502.3 uW, 286.7 uW of it in the 125,005 LVT cells
(6% of the cells). By role the largest parts are the other logic (195.0 uW, 119.1 of it LVT), the
registers (115.5 uW, 90.0 RVT), the clock tree buffers (59.4 uW, all LVT), the repair buffers
(59.8 uW) and the clock gates (34.3 uW). The registers' RVT leakage and the hold buffers (13.4 uW,
all RVT) stay whatever we do, since the kit has no slower flavour.

Targets
~~~~~~~

Each target is measured by the same report on the release run and set against release 1.5's.

==================================================  ================  ================
Figure                                              Release 1.5       Release 1.6
==================================================  ================  ================
Block standard-cell leakage, SS 0.63 V 100 C        502.3 uW          at most 351.6 uW
Block power on the workload, TT, outside the SRAMs  16.41 mW          at most 15.59 mW
Sign-off's power figure, slice                      23.53 mW          below, as a goal
Sign-off's power figure, block                      117.08 mW         below, as a goal
==================================================  ================  ================

Every bar of release 1.5 still holds: both levels SIGNOFF PASS on the locked limits, flat timing
in func and shift at SS and FF with every slice boundary group at its minimum, the IR split, about
97,000 placed instances and no SLVT.

The banks are reported apart and are not part of the targets. The kit's SRAM model charges the
same clock energy on every edge whether a bank is selected or not, where a compiled memory gates
its own clock on its select, so a saving from gating the banks' clocks would be the model's alone.
Their clocks stay as they are.

Floors
~~~~~~

Power is not bought with margin. Each recovery step keeps every endpoint at or over a floor, or at
its slack before the step where that was less:

=========  ===============  ===============  ================================================
Level      Setup, SS        Hold, FF         Reason
=========  ===============  ===============  ================================================
atu_slice  5 ps             10 ps            the slice's repair margins; flat timing reads
                                             hold inside a block a few ps worse than the
                                             block alone
whelk_atu  20 ps            10 ps            flat timing counts the port budgets from the mean
                                             of every register and reads the header inputs up
                                             to 20 ps later than the top on the slice model
=========  ===============  ===============  ================================================

The slice's boundary groups are timed in its own constraints against their budgets, so the floor
covers them too. Hold is kept in both modes: a step that may change a clock is checked in scan
shift as well. The record gives the worst setup, hold and boundary margins beside release 1.5's
(flat setup +2.6 ps, flat shift hold at FF +1.7 ps, boundary +1.3 ps at FF).

Measures
~~~~~~~~

The estimates come from trial runs of the slice on the new RTL, measured by the power report's
method where the trial had a sign-off workload run.

=====================================  ==========================  ===================================
Measure                                Justified by                Estimated saving
=====================================  ==========================  ===================================
Both levels mapped to RVT alone, LVT   LVT other logic, 119.1 uW   slice leakage at SS 113.1 to 74.8
left to the layout's repairs                                       uW with recovery (trial)
Threshold recovery on the routed       the LVT left behind paths   slice 15%, top 14% (trials on
database, both levels                  with slack                  release 1.5's databases)
Clock gates from the enables of the    register clock pins, 7.45   slice 0.34 mW on the workload, block
slice's idle register sets             mW of the 16.41             1.4 mW (trial: 23.19 against 23.53
(synthesis, 291 bits)                                              mW at sign-off)
=====================================  ==========================  ===================================

Clock gating is limited to the register sets that the workload leaves idle (the configuration
read data, probe and size registers, the error capture, and the match stage's hit flags), for two
reasons found in the trials. Each gated bit drops its enable multiplexer, so gating every set of 16
bits or more (927 bits, 0.9 mW a slice) took the block to 93,947 placed cells, which the 97,000 bar
does not allow. And the new gates deepen the slice's tree, which makes the registers' mean arrival
later while the copies of the RTL's egress slot gates stay early, so their enables from egr_ready
lose what the mean gains.

The slice's tree keeps its LVT buffers. RVT buffers at its leaves saved about 2 uW a slice at SS,
but made the registers' mean 5 to 7 ps later, and with the new gates the egress slot gates' enables
missed by up to 8 ps. A slice ECO stage after the recovery mends what still misses on extracted
wires, at zero margin.

Flat timing reads the header inputs up to 20 ps later than the slice's own timing (see Clock
insertion at the header ports), so the slice's floor does not cover them. On the first full base,
ing1_valid into slice 1's input gate read -3.8 ps in flat timing, with one of its gates made RVT by
the recovery. The cells between the header inputs and the first registers or gates therefore stay
as the layout's repairs left them, and where their slack in the slice is under the floor and the
20 ps, they take their LVT twins, held to zero slack as the gates are.

The top's recovery first had no such rule, and the release run at 2293d8c read flat setup at
+0.5 ps (-0.9 ps in OpenSTA alone, whose register mean picked another reference register):
ing0_valid reaches slice 0's input gate through the top's port buffer, which the top's ECO had
made a BUFx4 RVT, while the top on the slice model read 16.6 ps on that path. The top now keeps
the cells between its header input ports and the slices as they are, and gives those under its
floor and 20 ps their LVT twins (332 cells on that build); flat setup then read +5.4 ps, with flat
hold and the boundary groups unchanged, and the top's sign-off hold fell from +10.3 to +8.4 ps
(runs/release_1_6.rst, t14).

The top's clock tree keeps its LVT buffers, since its delay chains are matched to the tree's
flavour from corner to corner and shift hold at FF has 1.7 ps; with RVT leaf buffers a trial left
5 tracks of global-route overflow. Hold buffers are counted in the record; they are RVT already and
2.7% of the leakage, so short paths keep their buffers. The upper half of each tree's levels
already has the tree builder's rule of double width and double spacing, which also keeps
neighbouring wires off the core_clk trunks of the north strip; it stays as it is.

Slice clock trims
~~~~~~~~~~~~~~~~~

The new base moves each slice's clock against the top's registers, and the boundary groups leave
a narrow window for it: the header inputs and the egress outputs' setup at the top want a slice
no later, the header outputs' minimums no earlier. In the first full bases a slice 2 ps early read
its egress outputs 0.6 ps under their minimum in flat timing, and with the aim 8 ps past the mean a
slice 14 ps late missed setup at the top's egress ports by 7 ps. A trim stage of BUFx12f is 16 ps
at SS, about that window, so the tree stage now aims each slice's registers 5 ps past the top's
register mean and gives the last stage of each trim the size, BUFx4f to BUFx16f, that lands
nearest.

Directory input budget
~~~~~~~~~~~~~~~~~~~~~~

The first full base of release 1.6 brought the earliest directory response at slice 1 to 52.5 ps
after its registers' mean at FF, under the 55 ps budget (see Minimum delays at the slice boundary),
while the slice's own hold slack on those paths is +58.3 ps at FF against that budget. By the
plan's rule, the worst figure of every routed top on record less 5 ps, rounded down to 5, the
budget is 45 ps from release 1.6, and the slice is signed off against it.

Spare cells
~~~~~~~~~~~

The spare stage runs as in release 1.4. The drop counters take two clusters, each beside half of
their cells, with four AND2, four AND4 and two AO21 on top of the mix: release 1.5's fix needed
gates from five clusters, and its 11-input form missed from seven.

Release 1.7: staging across a core reset and the clock window
--------------------------------------------------------------

Release 1.7 changes the top's RTL and constraints and keeps the slice as it is. In the register
file the window and table staging registers (base_lo, base_hi, limit_lo, limit_hi, match and
table_staging) lose their reset, and their clock gates open only on a write, so a commit after a
core reset uses what software staged (interface specification, Core reset). No budget changes
with it. The constraints take the pin skew window of Clocks, resets and modes, which adds hold
buffers on the crossings between the two clocks at the west end; with the window applied their
setup at SS is about 25 ps in the release run. The slice's views, GDS and sign-off are release
1.6's, and the top is laid out again from its synthesis with release 1.6's settings.
