Directory arbitration test
==========================

Each directory bank grants the slices that read it round robin (interface specification,
Directory banks). The bench's translation set gives port p windows in regions that bank p holds,
so most of its runs meet no conflict, and its conflicts run, in which ports 0 and 1 share bank 0,
checks only that the pieces leave. Neither shows an arbiter that grants the lowest requesting
slice first, such as one with a single inverted condition in ``rtl/rr_arbiter.sv``, which then
keeps its last grant only in a cycle without requests, so the mask of slices after the last grant
stays empty::

  old: end else if (request != '0) begin
  new: end else if (!(request != '0)) begin

The design is unchanged. The test is a new top on the pins of ``whelk_atu``,
``tb/round_robin_tb.sv``, beside the locked bench, which shares its clocks, pins and AXI4-Lite
master with the staging reset test through ``tb/pin_harness.svh``.

The test
--------

Window 0 of every slice is moved between steps so that all four ports read one chosen bank, and
each bank's directory word and leaf entries give every port and bank its own target granule.
Six steps stream one-DW MWr requests from two, three or four ports at once, with egress always
ready, on every bank, and three steps send one request beside another port's stream. The
specification fixes the latency on an idle port (10 cycles), one read per bank and cycle, and the
grant order, so at the pins:

* the first piece of a step comes from the first port of the set after the one the bank granted
  last, or the lowest after a core reset
* while every port of the set has pieces to leave, exactly one piece leaves per cycle, and after
  port p the next port of the set above p
* a single request beside a stream leaves at the idle latency, and the stream is held for one
  cycle at most

Every piece is compared whole, header and payload descriptor. The bench reads the specification
here in one place, given in tb/README.rst (Readings of the specification): a piece that waits for
its bank leaves one cycle later for every cycle that it waits, and a slice with pieces to issue
asks in every cycle.

Results
-------

The routed netlists are release 1.7's: the build at this test's commit reproduced the top's GDS
hash 9eaa8ee6 and the slice's 92f7bba6.

==========================  ==============================================  =====================
Target                      Design                                          Result
==========================  ==============================================  =====================
``make round-robin``        RTL                                             PASS, 515 pieces in
                                                                            4,938 cycles
``make round-robin-gates``  the top's and the slice's routed netlists       PASS, same figures
``make round-robin-base``   RTL with the arbiter's condition inverted, as   refused, as it must be
                            make writes it from ``rtl/rr_arbiter.sv``
==========================  ==============================================  =====================

The refused run stops in its first step, as the excerpt below shows. The RTL run takes under a
second in the simulator and the gate run about two.

CI runs the RTL run and the refused case, and ``make signoff`` all three. CI passed all 15
checks in 895 s on commit 10ec056. One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 45a0890 with an empty build folder ran 57 minutes and exited 0. It rebuilt both GDS
files to release 1.7's hashes, recorded the same rows in ``runs/signoff.csv``, and ran the three
targets among the rest::

  SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  round-robin: PASS
  BENCH FAIL round_robin at cycle 1041: ports 0011 on bank 0: port 0 left a piece at cycle 974 after port 0, expected port 1
  round-robin-base: PASS, the inverted arbiter refused
  round-robin-gates: PASS

Seven other one-line changes of the arbiter were tried by hand with the same test, and were not
kept as targets. Six were refused: a mask of slices after the last grant ORed in rather than
ANDed, the selection between the masked and the plain grant inverted, the plain grant alone, the
mask that includes the slice just granted or is not inverted, and the masked grant taken from all
requests. In the seventh the mask resets to all ones rather than zero. It grants exactly as the
design does in every cycle, because with a full mask the masked grant is the lowest request, the
same as the plain grant, and the first request replaces the mask in both, so no output can show
it.

What is not checked
-------------------

* Conflicts under egress back-pressure, against a table access that holds a bank, or with
  multi-piece requests, beyond progress.
* Two banks with conflicts in the same cycle; each step loads one bank.
