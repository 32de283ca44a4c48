WHELK-ATU interface specification
=================================

WHELK-ATU translates the host addresses of PCIe memory requests into the address space of the pooled
devices. The block serves four ports. A request that enters port p is cut at every 1 KB boundary of
its host address, each piece is looked up in the windows of slice p, in the shared directory and in
the slice's leaf table, and each piece leaves egress port p with a rewritten header and a payload
descriptor, in request order. Software programs the windows and tables through an AXI4-Lite port.

This document says what is seen at the ports and registers. It is written so that a testbench can
be built from it without the RTL. The plan (floorplan, clocking and budgets) is in the design plan.

Terms
-----

========================  =====================================================================
Term                      Meaning
========================  =====================================================================
granule                   1 KB of address space. The granule number of byte address A is A[51:10].
piece                     The part of a request that lies in one granule, or a whole request that
                          is not split (see Translation).
domain                    4-bit number selected by the winning window.
region                    64 KB of a domain's translated space (64 granules), 6-bit number.
leaf block                64 leaf entries, one per granule of a region. Each slice has 16.
core cycle                One period of core_clk (1.111 ns).
========================  =====================================================================

Ports
-----

Every port is synchronous to the clock named in the table. Inputs are sampled at the rising edge.
Port p is one of 0 to 3.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ======  =================================================================
Port               Dir  Width   Function
=================  ===  ======  =================================================================
core_clk           in   1       Core clock, 900 MHz.
axi_clk            in   1       Register port clock, core_clk divided by 2. Each rising edge
                                reaches the pin between 50 ps before and 100 ps after the
                                rising edge of core_clk that it belongs to, at every corner and
                                in both modes.
core_rst_n         in   1       Asynchronous active-low reset of the core domain.
axi_rst_n          in   1       Asynchronous active-low reset of the register port.
test_mode          in   1       0 in functional mode. 1 in scan shift: clock gates open and the
                                reset synchronizers are bypassed.
scan_en            in   1       Scan shift enable, 0 in functional mode.
scan_in            in   36      Scan chain inputs. Chains 8p to 8p+7 run through slice p, chains
                                32 to 35 through the top's own logic.
scan_out           out  36      Scan chain outputs, in the same order.
=================  ===  ======  =================================================================

Header ports (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ======  =================================================================
Port               Dir  Width   Function
=================  ===  ======  =================================================================
ing{p}_valid       in   1       A TLP header is offered.
ing{p}_ready       out  1       The port accepts a header at this edge. A header is transferred
                                at each rising edge where valid and ready are both high.
ing{p}_hdr         in   128     TLP header (see Header format).
ing{p}_sideband    in   16      Sideband tag of the TLP, matched against the windows' tags.
egr{p}_valid       out  1       A piece is offered.
egr{p}_ready       in   1       The egress data mover takes the piece at this edge.
egr{p}_hdr         out  128     Rewritten header of the piece.
egr{p}_payload     out  24      Payload descriptor of the piece.
=================  ===  ======  =================================================================

Both handshakes follow the usual valid/ready rules: once valid is high, it stays high and the
data stays stable until the transfer. ing{p}_ready may fall without a transfer. egr{p}_ready may
change at any time; the block never waits for it before raising egr{p}_valid.

Register port (axi_clk)
~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with a 16-bit byte address and 32-bit data. The signals are s_axil_awaddr[15:0],
s_axil_awvalid, s_axil_awready, s_axil_wdata[31:0], s_axil_wstrb[3:0], s_axil_wvalid, s_axil_wready,
s_axil_bresp[1:0], s_axil_bvalid, s_axil_bready, s_axil_araddr[15:0], s_axil_arvalid,
s_axil_arready, s_axil_rdata[31:0], s_axil_rresp[1:0], s_axil_rvalid and s_axil_rready, with the
AXI4-Lite meanings. The address bits [1:0] are ignored. The protection signals are not provided.

Interrupt and error status (axi_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ======  =================================================================
Port               Dir  Width   Function
=================  ===  ======  =================================================================
irq                out  1       High while any bit of IRQ_STATUS and IRQ_ENABLE is set in both.
err_log_valid      out  1       High while the error log holds an entry (ERR_INFO.VALID).
err_uncorrectable  out  1       High while IRQ_STATUS.UNCORRECTABLE is set.
=================  ===  ======  =================================================================

These three outputs follow the register state within two axi_clk cycles.

Header format
-------------

The header carries DW0 in bits [127:96], DW1 in [95:64], DW2 in [63:32] and DW3 in [31:0]. Each DW
holds the PCIe header DW with byte 0 in bits [31:24]. The fields used here are:

=============  ==============  ==============================================================
Field          Bits            Notes
=============  ==============  ==============================================================
Fmt            [127:125]       000 3DW no data, 001 4DW no data, 010 3DW with data, 011 4DW
                               with data.
Type           [124:120]
Length         [105:96]        In DW. 0 means 1,024.
Last DW BE     [71:68]
First DW BE    [67:64]
Address, 3DW   [63:34]         Address bits [31:2]. Bits [33:32] are the PH field. DW3 is
                               ignored on input.
Address, 4DW   [63:32] [31:2]  Address bits [63:32] in DW2, bits [31:2] in DW3. Bits [1:0]
                               are the PH field.
=============  ==============  ==============================================================

A TLP is a memory request, and is translated, when Fmt and Type are one of:

==========  ===========  ========  ==========================================
Request     Fmt          Type      Permission needed
==========  ===========  ========  ==========================================
MRd         000 or 001   00000     read
MRdLk       000 or 001   00001     read
MWr         010 or 011   00000     write
FetchAdd    010 or 011   01100     read and write
Swap        010 or 011   01101     read and write
CAS         010 or 011   01110     read and write
==========  ===========  ========  ==========================================

Every other TLP passes through untranslated (see Pass-through TLPs). The last three are the
AtomicOps. The host byte address A of a memory request is the header's address with A[1:0] = 0.
A 3DW header gives A[63:32] = 0. A 4DW header below 4 GB is accepted as it is.

Translation
-----------

Splitting
~~~~~~~~~

Let L be the request's length in DW (1 to 1,024) and a = A[63:2] its first DW address.

An MRd, MRdLk or MWr is cut at every 1 KB boundary of the host address. Piece i covers the DW
addresses from s(i) up to the smaller of the next multiple of 256 above s(i) and a + L, with
s(0) = a. A request whose range crosses a 4 KB boundary, that is A[11:2] + L > 1,024, is
malformed: it is not split and leaves as one dropped piece.

An AtomicOp is never split. It is malformed when its Length is not allowed or its address is not
aligned to its operand size:

=========  ================  ===================
Request    Allowed Length    Operand size
=========  ================  ===================
FetchAdd   1 or 2            4 x Length bytes
Swap       1 or 2            4 x Length bytes
CAS        2, 4 or 8         2 x Length bytes
=========  ================  ===================

So a 32-bit CAS at 0x3FC with Length 2 is legal and leaves as one piece, because its operand
occupies 0x3FC to 0x3FF. The malformed checks are not applied to it by Length.

Each piece has its own length n (DW) and byte enables. For a piece that is the whole request, the
byte enables are the request's. Otherwise the first piece keeps the request's First DW BE, the
last piece keeps the request's Last DW BE, and every other First or Last DW BE of a piece is 1111.
A piece of one DW has Last DW BE 0000, and its First DW BE is the one that belongs to that DW
(the request's Last DW BE when it is the last piece). Example: MWr at 0x3F8, Length 4, First BE
0011, Last BE 1100 gives piece 0 at 0x3F8, n = 2, BE 0011 / 1111, and piece 1 at 0x400, n = 2,
BE 1111 / 1100.

Window match
~~~~~~~~~~~~

Each slice has NUM_WINDOWS windows (18 in this implementation; CONFIG_INFO reports it). Window w
encloses a piece with granule g = A[51:10] and sideband t when all hold:

* the window is enabled,
* BASE <= g <= LIMIT (42-bit unsigned),
* (t XOR TAG) AND MASK = 0,
* A[63:52] = 0.

The smallest enclosing window wins, where the size is LIMIT - BASE as a 42-bit unsigned number,
and the lower index wins among windows of equal size. The winner gives the domain and the sum
S = (g - BASE) + OFFSET, where OFFSET is the window's 12-bit granule offset. A sum of 4,096 or more
counts as no window. Otherwise the region is S[11:6] and the granule within the region S[5:0].
An AtomicOp is matched with the granule of its address.

Directory
~~~~~~~~~

The directory holds 1,024 words, one per domain and region, at index {domain, region}. A word
holds, for each slice s, a valid bit and a leaf block number. Slice p uses its own field. The word
is protected by SEC-DED (see Check bits).

Leaf table
~~~~~~~~~~

Each slice holds 1,024 leaf entries at index {block, granule within region}. An entry holds the
target granule (42 bits), the read and write permissions R and W, and a valid bit V, protected by
SEC-DED.

Rewrite
~~~~~~~

A translated piece gets the byte address T = {target granule, A[9:2], 00}, so its place within the
granule is kept. The rewritten header is the request's header with these changes:

* Fmt[0] = 1 (4DW) when T[63:32] is not zero, else 0 (3DW). Fmt[2:1] are kept.
* Length = n (mod 1,024), First and Last DW BE as computed for the piece.
* Address T in the 3DW or 4DW place. The PH bits are copied from the request. For a 3DW result
  DW3 is 0.

Every other bit of DW0 and DW1 is kept.

Payload descriptor
~~~~~~~~~~~~~~~~~~

=========  ===============  =========================================================================
Bits       Field            Meaning
=========  ===============  =========================================================================
[9:0]      OFFSET           The piece's start within the request, in DW (s(i) - a).
[20:10]    LENGTH           The piece's payload in DW, 1 to 1,024, or 0 when the TLP has no data
                            (Fmt[1] = 0).
[21]       DROP             The piece must be discarded, with its payload.
[22]       LAST             The last piece of its TLP.
[23]       MEMORY           The piece belongs to a memory request (translated or dropped).
=========  ===============  =========================================================================

Drops
~~~~~

A piece is dropped, and still leaves in its place, when one of these holds. The first that
applies sets the class in the error log.

======  =================  ====================================================================
Class   Name               Cause
======  =================  ====================================================================
1       MALFORMED          Crosses a 4 KB boundary, or an AtomicOp with a bad Length or
                           alignment. The request leaves as one piece.
2       NO_WINDOW          No window encloses the piece, A[63:52] is not zero, or S >= 4,096.
3       DIR_ECC            The directory word has an uncorrectable error.
4       DIR_INVALID        The slice's valid bit in the directory word is 0.
5       LEAF_ECC           The leaf entry has an uncorrectable error.
6       LEAF_INVALID       The leaf entry's V is 0.
7       PERMISSION         R (reads), W (MWr) or both (AtomicOps) is 0.
======  =================  ====================================================================

A dropped piece leaves with the request's header, in which Length, First and Last DW BE and the
address are those of the piece at its host address, in the request's own 3DW or 4DW form (DW3 of
a 3DW request is passed on as received). A
malformed request leaves with its header unchanged, OFFSET 0 and the request's full LENGTH (0 when
it carries no data).
DROP = 1, LAST = 1 for the last piece, MEMORY = 1.

A piece of a memory request reads its directory word only when it is not malformed, a window
encloses it and S is below 4,096, and its leaf entry only when that word is valid for the slice and
has no uncorrectable error. No other piece reads either table. A single-bit error in a word that is
read is corrected, counted and the piece is translated.

Pass-through TLPs
~~~~~~~~~~~~~~~~~

Every TLP that is not a memory request leaves as one piece with its header unchanged, OFFSET 0,
LENGTH = Length (0 read as 1,024) when Fmt[1] = 1 and 0 otherwise, DROP 0, LAST 1 and MEMORY 0.
It keeps its place among the port's pieces and is never logged.

Order, throughput and latency
-----------------------------

Every piece of every accepted TLP leaves its port's egress exactly once, in the order in which the
TLPs were accepted and, within a TLP, in address order. Ports are independent, except that they
share the directory banks.

A port issues one piece per core cycle when its egress is ready and its directory reads meet no
bank conflict. While a TLP still has pieces to issue, the port accepts one more header and then
holds ingress ready low, so a stream of multi-piece requests still issues one piece per cycle.

Latency is counted from the rising edge at which the ingress transfer completes to the first
rising edge at which egr{p}_valid is high for the piece. On an idle port with no bank conflict it is
exactly 10 cycles for the first piece and 10 + i for piece i, so at most 13 (the requirement is 14).

Back-pressure never passes combinationally from egr{p}_ready to ing{p}_ready. How many headers the
port takes while its egress is held is free, and is at most 24.

Directory banks
~~~~~~~~~~~~~~~

The directory is held in four banks interleaved on region[1:0]. Each bank serves one read per core
cycle. When more than one slice reads one bank in a cycle, the bank grants them round robin: the
first requesting slice after the last one it granted, in the order 0, 1, 2, 3, 0, comes first.
After a core reset the lowest requesting slice goes first. A slice waits at the head of its own
queue until it is granted, so its own pieces keep their order.

Register map
------------

Access rules
~~~~~~~~~~~~

Registers are 32 bits. A write with WSTRB other than 1111, and any access to an address not listed
here, is answered SLVERR (BRESP or RRESP = 10) and has no effect. Every other access is answered
OKAY. Writes to read-only fields are ignored, and bits that no field names read 0. A register
marked WC keeps its value when read and is cleared by a write with all four strobes, whatever its
data. The front end takes one command at a time. It holds AWREADY, WREADY and ARREADY low until the
response of the command in progress has been taken, and when a write and a read are both waiting,
the write goes first. A write is waiting when AWVALID or WVALID is high.

Global registers
~~~~~~~~~~~~~~~~

========  ================  ====  ===============================================================
Address   Name              Acc   Fields
========  ================  ====  ===============================================================
0x0000    ID                RO    0x4154_5501.
0x0004    CTRL              RW    [3:0] PAUSE, one bit per slice. Reset 0.
0x0008    STATUS            RO    [3:0] IDLE, one bit per slice.
0x000C    CONFIG_INFO       RO    [7:0] NUM_WINDOWS, [11:8] number of slices (4).
0x0010    IRQ_STATUS        W1C   [0] ERROR_LOGGED, [1] UNCORRECTABLE, [2] CORRECTED.
0x0014    IRQ_ENABLE        RW    [2:0], one bit per IRQ_STATUS bit. Reset 0.
0x0018    ERR_INFO          WC    [0] VALID, [3:1] CLASS, [5:4] SLICE, [15:8] MORE. A write clears
                                  the whole log.
0x001C    ERR_ADDR_LO       RO    Host byte address [31:0] of the logged piece.
0x0020    ERR_ADDR_HI       RO    Host byte address [63:32] of the logged piece.
0x0024    INJECT_CTRL       RW    [0] ARMED. Cleared by the table commit that uses it.
0x0028    INJECT_LO         RW    Bits [31:0] of the injection mask.
0x002C    INJECT_HI         RW    Bits [63:32] of the injection mask.
0x0030    CNT_PIECES        WC    Pieces that left any egress port.
0x0034    CNT_DROPS         WC    Pieces that left with DROP = 1.
0x0038    CNT_CORRECTED     WC    Corrected single-bit errors, directory and leaf.
0x0040    CNT_DROPS_PORT0   WC    Pieces that left egress port 0 with DROP = 1. From release 1.3;
                                  saturates from release 1.5.
0x0044    CNT_DROPS_PORT1   WC    As CNT_DROPS_PORT0, for egress port 1. From release 1.3.
0x0048    CNT_DROPS_PORT2   WC    As CNT_DROPS_PORT0, for egress port 2. From release 1.3.
0x004C    CNT_DROPS_PORT3   WC    As CNT_DROPS_PORT0, for egress port 3. From release 1.3.
========  ================  ====  ===============================================================

The counters are 32 bits. CNT_PIECES, CNT_DROPS and CNT_CORRECTED wrap. From release 1.5,
CNT_DROPS_PORT0 to CNT_DROPS_PORT3 saturate: each stops at 0xFFFFFFFF, a drop of its port while it
reads 0xFFFFFFFF is not counted, and it reads 0xFFFFFFFF until a write clears it, after which it
counts from 0 again; a write clears it as before, at 0xFFFFFFFF too. In releases 1.3 and 1.4 they
wrap as the others do. Several events in one cycle each count. Events in the cycle in which a
counter is cleared are lost, also at 0xFFFFFFFF. A report in the cycle in which the log is cleared
is kept.
CNT_DROPS counts the drops of all four ports and CNT_DROPS_PORTp those of port p alone, so a drop
counts once in each, and a write to one of them clears that one alone. Before release 1.3 the
addresses 0x0040 to 0x004C were unlisted and answered SLVERR; 0x003C and 0x0050 stay unlisted.

Windows
~~~~~~~

Window w of slice s (w < NUM_WINDOWS) is at 0x1000 + 0x400 s + 0x20 w:

=======  ==========  =====================================================================
Offset   Name        Fields
=======  ==========  =====================================================================
0x00     BASE_LO     BASE[31:0]
0x04     BASE_HI     [9:0] BASE[41:32]
0x08     LIMIT_LO    LIMIT[31:0]
0x0C     LIMIT_HI    [9:0] LIMIT[41:32]
0x10     MATCH       [15:0] TAG, [31:16] MASK
0x14     CONFIG      [3:0] DOMAIN, [27:16] OFFSET, [31] ENABLE. A write commits the window.
=======  ==========  =====================================================================

Writes to BASE_LO, BASE_HI, LIMIT_LO, LIMIT_HI and MATCH go to one set of staging registers that
every window of every slice shares, whatever window the address names. A write to CONFIG commits the
staged fields as last written, with its own data, to window w of slice s. Its write response is
sent only once the window and its size order are in use, so a following write cannot change the
staging registers of a commit in progress. Reads return the committed window. Offsets 0x18 and
0x1C, and windows at or above NUM_WINDOWS, are unlisted addresses.

Directory words
~~~~~~~~~~~~~~~

The word for domain d and region r is at 0x2000 + 8 (64 d + r), its low half at +0 and high half
at +4.

=======  ==========  =====================================================================
Offset   Name        Fields
=======  ==========  =====================================================================
+0       DIR_LO      [5s+3:5s] BLOCK and [5s+4] VALID of slice s (s = 0 to 3); [25:20] check
                     bits on read.
+4       DIR_HI      Reads 0 (or the injected bits). A write commits the word.
=======  ==========  =====================================================================

Leaf entries
~~~~~~~~~~~~

Entry e = 64 block + granule of slice s is at 0x8000 + 0x2000 s + 8 e:

=======  ==========  =====================================================================
Offset   Name        Fields
=======  ==========  =====================================================================
+0       LEAF_LO     TARGET[31:0]
+4       LEAF_HI     [9:0] TARGET[41:32], [10] R, [11] W, [12] V; [19:13] check bits on
                     read. A write commits the entry.
=======  ==========  =====================================================================

Table writes
~~~~~~~~~~~~

A write to DIR_LO or LEAF_LO goes to one 32-bit staging register, shared by every table. A write to
DIR_HI or LEAF_HI commits: the word is built from the staging register as last written and the HI
data, the check bits are computed, and the injection mask is XORed into all 64 stored bits when
INJECT_CTRL.ARMED is set, which then clears while the mask keeps its value. The write response is
sent once the word is in the bank. A read returns the stored bits of the half that it names, check
bits and injected errors included. Stored bits that are not listed are written 0 and read back as
stored.

Check bits
~~~~~~~~~~

Both tables use an extended Hamming code. Data bit i is given the position code c(i), the (i+1)-th
integer from 3 upward that is not a power of two (3, 5, 6, 7, 9, 10, ...). Check bit j is the XOR of
the data bits whose position code has bit j set. The last check bit is the XOR of every data bit and
every other check bit.

=========  ==========  ======================================  ======================
Table      Data bits   Data layout                             Check bits stored at
=========  ==========  ======================================  ======================
Leaf       45          [41:0] TARGET, [42] R, [43] W, [44] V   [50:45], overall [51]
Directory  20          [5s+3:5s] BLOCK, [5s+4] VALID           [24:20], overall [25]
=========  ==========  ======================================  ======================

On a read for a lookup the syndrome is the XOR of the stored and the recomputed check bits, and p
is the XOR of all stored data and check bits. p = 0 with a zero syndrome is clean. p = 1 is a single
error: a zero syndrome or one with a single bit set names a check bit, and a syndrome equal to c(i)
names data bit i, which is inverted. Any other syndrome with p = 1, and every non-zero syndrome with
p = 0, is uncorrectable.

Error log, counters and interrupt
---------------------------------

Every dropped piece of a memory request is reported. When the log is empty, the report is stored in
ERR_INFO and ERR_ADDR and VALID is set. When the log is full, MORE counts the report and stops at
255. When several slices report in one cycle, the lowest slice is logged and the others count in
MORE. ERR_ADDR holds the piece's host byte address (its first byte, rounded down to a DW). A clear
sets every field of ERR_INFO, ERR_ADDR_LO and ERR_ADDR_HI to 0.

IRQ_STATUS.ERROR_LOGGED is set by every report, UNCORRECTABLE by every drop of class 3 or 5, and
CORRECTED by every corrected single-bit error, including one in a directory word read for a piece
that is dropped for another reason. An event in the cycle of a write that clears its IRQ_STATUS bit
leaves the bit set.

On an idle port with no bank conflict, a corrected error in the directory word of piece i is
counted in CNT_CORRECTED and IRQ_STATUS 7 + i cycles after the ingress transfer of its TLP. The
drop report of piece i and a corrected error in its leaf entry take effect in ERR_INFO, ERR_ADDR,
IRQ_STATUS and CNT_CORRECTED 11 + i cycles after that transfer, and MORE counts a report one cycle
later. In every case an event takes effect no later than one cycle after the first rising edge at
which egr{p}_valid is high for the piece, and MORE counts it no later than two cycles after that
edge. CNT_PIECES, CNT_DROPS and CNT_DROPS_PORTp count a piece one cycle after its egress transfer.
Each of these times runs from the rising edge of the transfer to the rising edge at which the
register takes its new value.

Programming and concurrency
---------------------------

Each case below names what a testbench may expect when two things meet on one window, word, entry
or bank. "Before" and "after" are counted at the ingress transfer of the TLP and at the AXI
handshakes.

====================================  =================================================================
Case                                  Outcome
====================================  =================================================================
Window commit against lookups         Every piece is matched and selected against the windows and
                                      size order entirely from before the commit or entirely from
                                      after it, never a mix. Pieces of TLPs that left egress before
                                      the CONFIG write's AW transfer see the old windows, pieces of
                                      TLPs accepted after its B transfer see the new ones, and other
                                      pieces may see either. A commit pauses piece issue of that
                                      slice for two cycles.
Directory commit against lookups      A lookup reads the whole old word or the whole new word, with
on the same word                      the same before and after rule.
Leaf commit against lookups on the    The same, for the entry.
same entry
Table access against lookups on the   A commit or a register read takes its bank for one cycle and
same bank                             the lookups of that bank wait one cycle. Results are as above.
Two slices on one directory bank      Round robin, as in Directory banks. Both are served.
Back-to-back window commits           The second CONFIG write is not taken before the first one's
                                      B response, so each window is written with its own fields.
Pause                                 CTRL.PAUSE[s] stops port s from accepting headers. No header is
                                      accepted after the B transfer of the write that sets it, until a
                                      write clears it. Headers already accepted
                                      are translated and leave. STATUS.IDLE[s] is 1 when the slice
                                      holds no header and no piece, including one waiting in the
                                      egress register, and so, once paused and idle, it
                                      stays idle until PAUSE[s] is cleared.
====================================  =================================================================

To move a leaf block between domains, software sets PAUSE for the slice, waits for IDLE, changes the
directory words and leaf entries, and clears PAUSE. A lookup may meet a change on another slice's
field of a directory word; the other slice's result then follows the before and after rule.

Resets
------

core_rst_n and axi_rst_n are asynchronous active-low inputs. Each is synchronized in its own domain
and registered once more before use. The domain's ready outputs are low from the first rising edge
of its clock after the pin falls and its logic clears at the second. The logic leaves reset at the
third rising edge after the pin rises, so the first transfer can complete at the fourth. Each domain
can be reset alone. At power-up each reset pin must be held low for at least four rising edges of
its clock, and the outputs of its domain are unknown until the third of them.

Core reset
~~~~~~~~~~

A reset of the core domain discards every TLP and piece in the block, holds every ing{p}_ready and
egr{p}_valid low, disables every window, and clears CTRL, IRQ_STATUS, IRQ_ENABLE, the error log,
the injection registers and the counters. egr{p}_valid falls at the same edge as the ready
outputs, and the piece that it offered is discarded unless it was taken at that edge. Window
fields other than ENABLE, and the contents of the directory and leaf tables, are kept, but no
lookup reaches them until a window is enabled again. The staging registers of windows and tables
keep their contents, and a commit after the reset uses what software last wrote to them. Because
they have no reset, their contents after power-up are unknown until software writes them. No
ingress transfer completes from the edge at which the port's logic clears until the reset has
ended. ing{p}_ready is high at the fourth rising edge after the pin rises, unless the port is
paused, so a header offered in the cycle before that edge is accepted at it and translated as
usual.

An AXI command in progress when the core domain is reset is answered SLVERR, unless its response is
already presented on B or R, which then stays as it is. A command is in
progress from the transfer that completes it (the later of AW and W, or AR) until its response is
taken. A command that is answered SLVERR in this way may or may not have taken effect, so
software must repeat it. Any effect is complete by the edge at which the core logic clears. While
the core domain is in reset, the front end holds AWREADY, WREADY and ARREADY low, starting no
later than the second axi_clk edge after the core logic clears. A command accepted in between is
answered SLVERR and has no effect, also when the reset has already ended.

Register port reset
~~~~~~~~~~~~~~~~~~~

A reset of axi_clk's domain alone clears the AXI front end and holds irq, err_log_valid and
err_uncorrectable low. A command that was already handed to the core domain still completes there,
and its response is dropped. Lookups go on. After the reset ends, the front end accepts a command
only when the core domain has no command in progress, and then answers each command exactly once.
A command is handed to the core domain within four core_clk cycles after the front end has taken
both AW and W, or AR, when no other command is in progress.

Test
----

In functional mode test_mode and scan_en are 0. In scan shift, test_mode and scan_en are 1 and a
10 ns clock is applied to both core_clk and axi_clk, with axi_clk's rising edge inside the window
that its port row gives. Each chain holds at most 1,000 flops, never mixes the core_clk and
axi_clk trees, and inverts, because every scan flop has only an inverted output. The reset
synchronizers are not on a chain. The chain order is given with the hand-off netlists.
