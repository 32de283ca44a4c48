WHELK-ATU design review
=======================

The design plan was reviewed before design work began, against the hand-off requirements. Each
row below is a fault that was shown with a concrete case, with the fix made to the plan or the
interface specification. The last column names the testbench run or flow run that covers the
case, and is kept up to date as the runs change.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - W0 covers granules 0 to 0x3FF (domain 1) and W1 covers 0 to 0xFFF (domain 2), so both
       enclose granule 0x96. W1 is moved to 0x10000 to 0x1003F and its size order changes
       between match and select. The piece matched against the old W1 is selected with the new
       order and goes to domain 2, which neither configuration gives.
     - high
     - A window commit writes only when match and select hold no piece. The splitter pauses for
       two cycles at each commit, and match and select never stall.
     - commits
   * - 2
     - An aligned 4 KB read on an idle port issues its pieces in cycles 1 to 4. With 11 cycles
       for one piece, counted to the receiver's sample, the fourth arrives at 14, and one added
       crossbar stage makes it 15.
     - high
     - Latency is measured for every piece on an idle port. Rewrite writes the egress register
       directly, so one piece takes 10 cycles and the fourth 13, with one stage spare.
     - workload (lookup_latency_cycles)
   * - 3
     - ing_ready comes from a flop. Request A (0x13F8, 4 DW) crosses 0x1400 and is accepted at
       E0. Ready is still high at E1, so B is accepted too, and at E2 the remainder of A issues
       while the input register loads again, so B is lost.
     - high
     - A one-entry skid register behind the input register, with ing_ready as its registered
       empty flag.
     - splits
   * - 4
     - The kit's model of fakeram_256x64 ORs each write into the word. Writing target 0x1 and
       then 0x2 to one leaf entry stores 0x3 with ORed check bits, so the lookup is dropped or
       corrected to a wrong target.
     - high
     - sram_256x64 has its own model, which overwrites on a write and drives X when not
       enabled. It is named as the macro's model at both levels.
     - commits, on RTL and netlists
   * - 5
     - A FetchAdd to 0x25800 inside a read-only window passes through untranslated and unlogged,
       and reaches the host address downstream. MRdLk, Swap and CAS behave the same way.
     - high
     - Every memory request routed by address is translated (MRd, MRdLk, MWr, FetchAdd, Swap,
       CAS). An AtomicOp needs both read and write permission.
     - splits, errors
   * - 6
     - core_rst_n falls just after E0. The slice's registered reset is active from E1 and its
       flops clear at E2, but ing0_ready loaded 1 at E1, so a header is accepted at E2 and lost.
       The AXI ready flops lag in the same way.
     - high
     - Each ready output is gated by the reset that its own logic sees, one gate after the flop.
     - core_reset, axi_reset
   * - 7
     - A leaf read has been handed to the core domain when core_rst_n pulses, and RVALID never
       rises. Or axi_rst_n pulses, and the cleared front end returns the old leaf data as the
       answer to its next read.
     - high
     - The handover state is kept in the core domain, as a four-phase handshake with a cut flag
       that a core reset sets. Each accepted command gets one response, a command cut by a core
       reset gets SLVERR, and the front end drops completions that it did not issue.
     - core_reset, axi_reset
   * - 8
     - The slices' south edges lie on the die edge, so ing0_hdr[0] runs from the top pin to the
       slice pin with no cell of the top, while sign-off wants a buffer at every switching port.
     - medium
     - A strip of ten rows between the die's south edge and the slices holds the top's input
       buffers. The die grows to 521.964 by 177.39 um (whelk_atu routing, run e).
     - sign-off electrical check on the routed top
   * - 9
     - With 24 windows and 16 domains, W16 must share a domain with W5. Both take their offset
       from their own base, so the pieces of W16 read the directory word and leaf entries of W5.
     - medium
     - Each window adds its own 12-bit granule offset, so windows of one domain can use
       different regions.
     - windows
   * - 10
     - Software programs window 3 and then window 4 at full AXI rate. The commit of window 3
       runs for about 17 core cycles, the base of window 4 lands in the shared staging registers
       meanwhile, and window 3 is written with it.
     - medium
     - The commit engine copies the staged window when it starts, and the B response of the
       committing write waits until the window and its order are written.
     - windows, registers, commits

Two smaller points were noted without a case. The 50 ps hold time of the SRAMs costs some
hundreds of hold buffers at FF, so room is left in front of the bank pins. The estimate for the
window match was corrected from 8,000 to 8,800 cells at 16 windows.

Second review
-------------

A second review, of the plan together with the interface specification, found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11
     - A 32-bit CAS at 0x3FC with Length 2 was cut at 0x400 or dropped, although its operand
       lies within 0x3FC to 0x3FF.
     - high
     - AtomicOps are never split and are not held to the 4 KB check by Length. They are checked
       for operand alignment instead, with an operand of 4 x Length bytes for FetchAdd and Swap
       and 2 x Length bytes for CAS.
     - splits
   * - 12
     - The 24-bit descriptor could not hold the length in bytes of a TLP that is not split,
       such as a 4 KB completion passed through or a malformed 4 KB write.
     - high
     - OFFSET and LENGTH are counted in DW (10 and 11 bits), followed by DROP, LAST and MEMORY.
     - splits (4 KB completion, malformed 4 KB write)
   * - 13
     - The header output budget leaves out the clock insertion. Port budgets count from the mean
       clock arrival at the registers, and the egress registers sit inside the slice behind its
       own tree, so egress data leaves one slice insertion late.
     - high
     - The top's tree delivers the slices' clock pins early by the slice's own insertion, about
       200 ps. Flat timing with the top's and every slice's netlist and parasitics meets
       the header budgets (egress outputs +40.0 ps, ingress inputs +6.3 ps at SS), so the egress
       registers stay in the slice.
     - flat timing of the top at SS and FF in both modes (whelk_atu routing, run e), and the
       flat timing check's bad case with a late egress budget
   * - 14
     - Under continuous traffic a slice never drains, so software cannot change its directory
       words and leaf entries safely.
     - medium
     - CTRL.PAUSE stops a slice from accepting headers through its registered ready, and
       STATUS.IDLE reports when every accepted piece has left.
     - pause

Third review: read return chains
--------------------------------

The change to return chains (design plan, Units) was reviewed against the requirements and the
plan alone before it was built. The first draft ran every chain from slice 3's stage and bank 3
to slice 0's stage and bank 0, at the west end, while the register file stays free in the
middle of the strip.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - A configuration read on slice 3 travels about 390 um west to slice 0's stage and then
       about 220 um back east to the register file, through four multiplexers, in one cycle.
       The reviewer's estimate at SS missed the period by 66 ps. The west half of the strip also
       carries each chain twice, once in and once back.
     - medium
     - Two chains a kind meet at the register file: slice 0's stage feeds slice 1's and slice
       3's feeds slice 2's, and the same for the banks. The register file ORs the two halves,
       since a half without the target is zero. In the drop chain the lower slice goes first,
       so slice 1's stage passes slice 0's address when both report. The chain paths are a risk
       row of their own in the risk slack tables.
     - risk slack tables (return chains), errors (reports of several slices in one cycle),
       registers, windows
