Release 1.7
===========

Release 1.7 repairs two faults of release 1.6 and lays the top out again. The slice's RTL, flow
and GDS are release 1.6's (the same GDS, byte for byte, hash 92f7bba6).

The faults
----------

*Staging cleared by a core reset.* The register file loaded zero into the window staging
registers (base_lo, base_hi, limit_lo, limit_hi, match) and the table staging register on a core
reset, through their clock gates' ``load || rst`` enables. A commit repeated after a reset that
cut it, or a commit after a reset that fell between the staging writes and the commit, then built
its word or window from zeros and was answered OKAY. With release 1.6's register file the new
``staging_reset`` run stops at its first sequence::

  BENCH FAIL staging_reset at cycle 341: leaf entry, LEAF_HI cut by the reset and repeated: LEAF_LO (b230) reads 00000000, expected abcdef12

The six registers have no reset now, and their gates open on a write alone (commit 776339d). The
reference model keeps its staging through a core reset in the same way, and the interface
specification says so once, in Core reset.

*No tolerance for the pin skew between core_clk and axi_clk.* The constraints timed every
crossing between the register port's front end and the register file with the two pins exactly
aligned, and the interface specification promised that alignment. A clock unit that divides
core_clk with a flop delivers axi_clk later by the flop's clock-to-output. The constraints now
add a window of 100 ps late and 50 ps early to the uncertainty between the two clocks, in func
and in shift (design plan, Clocks, resets and modes).

Development runs
----------------

Each run is the top from synthesis to the routed database on the new RTL, judged by the global
route and flat timing, and the first one also by the sign-off's sdc check.

===  ===============================================  ==========  ==========================================
Run  Constraints                                      GR over.    Result
===  ===============================================  ==========  ==========================================
d1   window 50 / 25 ps; func by uncertainty, shift    0           flat timing met, shift hold at FF +0.3 ps
     by a source latency range on the axi_clk port                on s_axil_rdata[8]; sign-off sdc fails
d2   a scan clock on each port in shift, window by    1 track     stopped: the shift repair padded 66
     uncertainty; every port against scan_clk                     register port inputs with 433 buffers
d3   d2 with the register port and scan_in[35],       0           68 shift hold buffers; flat timing met;
     scan_out[35] against scan_axi_clk                            crossings take 106.9 ps late, 68.5 early
d4   d3 with the window 100 / 50 ps                   0           flat timing met; crossings take 128.4 ps
                                                                  late, 75.3 early
===  ===============================================  ==========  ==========================================

In d1 the shift window sat on the axi_clk port of a single scan_clk, which sign-off refuses::

  FAIL  sdc          20 of 21 items passed
          fail read/shift: axi_clk: set a source latency on the clock, not on a pin or port

With one clock on both ports the register port's outputs also counted from scan_clk's mean and
lost the early side of the window one for one (+0.3 ps). In d2 each port had a clock of its own,
but every port still counted from scan_clk, so the late side fell on the register port's inputs
in shift. Their 433 hold buffers at the west edge left one track of overflow. From d3 the
register port and the axi_clk chain's scan ports count from scan_axi_clk in shift, as the
register port does from axi_clk in func, and the window falls on the crossings alone. d3 showed
the crossings meeting far more than 50 and 25 ps, so d4 widened the window to 100 and 50 ps,
enough for a divider flop with no padding at every corner (39 ps at FF, 84 ps at SS). The hold
buffers of d4's tree stage lengthened the crossings, so setup at SS bounds both sides there.

Release run
-----------

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
e8bce48 with an empty build folder, 01:48 to 02:48 (61 minutes), exit 0. The slice's GDS came out
as release 1.6's (92f7bba6), and the top's GDS as d4's development build, byte for byte (9eaa8ee6).
``make handoff`` followed at the same commit ("dirty" only for runs/signoff.csv, which the run
records into)::

  handoff: PASS atu_slice, 17 files, sign-off PASS, commit e8bce48e7b84 (dirty)
  handoff: PASS whelk_atu, 17 files, sign-off PASS, commit e8bce48e7b84 (dirty)

Sign-off verdicts::

  SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=115.68 period_ns=1.111 setup_slack_ns=0.017448 hold_slack_ns=0.007438 ...

The top's worst paths in sign-off::

  setup/func/SS 0.017448 ns (at least 0), u_dir_bank0.read_data[3]$_DFF_P_/QN to u_slice3/dir_rsp_block[0]
  hold/func/FF 0.007438 ns (at least 0), ing3_hdr[68] to u_slice3/ing_hdr[68]
  hold/shift/FF 0.007438 ns (at least 0), ing3_hdr[68] to u_slice3/ing_hdr[68]
  output_hold/shift/FF 0.053117 ns (at least 0), u_axi_frontend.err_uncorrectable$_DFF_P_/QN to err_uncorrectable

Flat timing and the crossings (``make flat-timing``)::

  flat-timing: PASS func SS setup 5.4 ps, hold 30.8 ps
  flat-timing: PASS func FF setup 170.5 ps, hold 9.3 ps
  flat-timing: PASS shift SS setup 5219.0 ps, hold 30.8 ps
  flat-timing: PASS shift FF setup 5593.9 ps, hold 9.3 ps
  crossing (func, SS)         setup       hold
  core_clk to axi_clk          25.3      273.8
  axi_clk to core_clk          28.4      167.7
  axi_clk skew met: up to 128.4 ps late and 75.3 ps early (window 100 and 50 ps)
  crossing (func, FF)         setup       hold
  core_clk to axi_clk         523.3       81.7
  axi_clk to core_clk         526.3       44.5
  axi_clk skew met: up to 181.7 ps late and 94.5 ps early (window 100 and 50 ps)

Shift gives the same crossing slack as func at each corner. The project's other checks passed:
scan shift through all 36 chains (99 to 889 flops), known outputs after reset on the RTL and the
netlist, the clock trees, the cell count (96,307 placed function cells, 4 x 20,659 + 13,671, and
944 free spares), the IR split (1.26%, slice 0.22%, top 1.04%), the spare check, the saturation
runs, the staging reset runs (the release 1.6 register file refused at its first read-back), the
risk slack tables and the power report with its bad cases. The drc check ran once more on the
release top with ``--seed 23`` and passed in 1,599 s on another 202 of its 1,007 windows::

  PASS  drc          3 of 3 items passed, 1599 s
          note: 123531 markers lie in 16 rules that stock blocks break too, and are not judged

=============================================  =============  =============
Margin                                         Release 1.6    Release 1.7
=============================================  =============  =============
Slice sign-off, setup SS and hold FF           +2.0, +9.5     +2.0, +9.5
Top sign-off, setup SS                         +11.7          +17.4
Top sign-off, hold FF, func and shift          +9.0, +8.4     +7.4, +7.4
Flat timing, setup SS                          +5.4           +5.4
Flat timing, hold FF, shift                    +8.9           +9.3
Smallest boundary margin, SS and FF            +2.0, +2.2     +2.6, +1.0
Header inputs, flat setup SS                   +10.1          +12.2
Top clock skew in sign-off                     29.2           38.5
Top placed function cells                      13,512         13,671
Sign-off power, block (mW)                     115.72         115.68
=============================================  =============  =============

The top's hold falls to +7.4 ps at FF on ing3_hdr[68], a header input whose net takes no hold
buffer after the tree stage (design plan, Release 1.6). The flow's own timer reads the top's worst
hold at FF as 7.7 ps before the threshold recovery and 9.4 ps after it, under the 10 ps that the
repairs aim for, and about 2 ps better than sign-off. The top's skew in sign-off rose
from 29.2 to 38.5 ps; the axi_clk registers reach 400 to 452 ps against core_clk's 385 to 506 ps
(clock tree check), and the cause was not traced further. The top's synthesis gives 8,638 cells
(8,385 in release 1.6), and by the power report's roles the block has 293 more hold buffers, 541
fewer repair buffers and 240 more other cells than release 1.6, all at the top.

The power report (``runs/power/release_1_7/``, set against release 1.6 in its ``compare.txt``)
gives the block 14.98 mW outside the SRAMs on the workload at TT (15.03 in release 1.6) and
377.6 uW of standard-cell leakage at SS 100 C (382.1), still 24.8% under release 1.5's 502.3 uW
and short of release 1.6's 30% target. The slice's figures are release 1.6's.

Picture of the routed top: ``runs/whelk_atu_1_7_routed.png``.

Not checked
-----------

* The window is timed at the block's pins only. The hand-off's timing views keep no path between
  the two clocks, so the switch's own timing cannot see it, and the clock unit has to be checked
  against the window on its own.
* No run simulates the block with skewed clock pins; the testbench drives the two clocks with
  aligned edges, and the window rests on static timing alone.
* The staging reset runs cover a reset between BASE_HI and LIMIT_LO and between MATCH and CONFIG,
  not between every pair of staging writes, nor a reset that cuts a staging write itself.
* The slice was not signed off or checked anew beyond the release run's sign-off of its unchanged
  GDS; its drc seed runs are release 1.6's.
* Antennas (the kit has no rules) and the DRC deck's unsampled windows, as in release 1.6.
