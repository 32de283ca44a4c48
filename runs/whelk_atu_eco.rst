whelk_atu functional ECO
========================

These runs built the release 1.3 ECO stage on the routed top of release 1.2 (the
development build, whose top came out byte for byte as the release 1.2 run's: the same
final.def hash, 3aacfec4...). Each try ran the logic stage, the repair rounds and the
finish stage, about six minutes with 8 threads, and was judged by the finish stage's
timing, flat timing and, for the last tries, the sign-off groups logic and timing. The
release run's record (Release 1.3) gives the figures that count.

Tries
-----

=====  =====================================================  ===========  ===========  ============================
Try    Change                                                 Top setup    Flat setup   u_slice1 boundary groups
                                                              SS (ps)      / hold (ps)  against their minimums
=====  =====================================================  ===========  ===========  ============================
a      counters as written, repair on every cell (the         -722 (-249   not run      not run
       second figure after the repair)                        repaired)
b      counters with nibble flags, repair on every cell       +15.5        +17.9 / 9.6  header_north_out -17.4 (0),
       (footprint-matched swaps), trims judged in the logic                             configuration_out -36.6 (-30)
       stage (u_slice1 BUFx12f to BUFx6f)
c      repair limited to new cells and changed nets           -44.5        not run      not run
d      the spliced AO21 placed at its register, released      +4.5         +8.0 / 7.8   header_north_out -20.6 (0),
       cells ahead of it open to threshold swaps                                        configuration_out -37.8 (-30)
e      new flops on leaf buffers of their own                 +14.2        +9.9 / 9.6   header_north_out +0.1 (0)
f      trims judged in the repair stage, with the ECO's       +14.1        +9.5 / 9.6   header_north_out +6.7 (0)
       clock loads in place (u_slice1 BUFx12f to BUFx8,
       RVT)
=====  =====================================================  ===========  ===========  ============================

Top setup is the finish stage's own figure at SS. The boundary column gives the groups of
u_slice1 nearest their minimums in flat timing at SS.

Causes and fixes
----------------

*Counter carry chain.* The resynthesized counter was a carry chain of about 30 gates from the
drop event to bit 31, and the first try missed setup by 722 ps at SS. Repair on the routed
database could only size the gates (-340 ps). The counter now keeps a flag for each nibble that
says the nibble is all ones, so a drop passes one AND gate and a 4-bit increment. The flags cost
32 flops and about 240 cells more. From try d on, every new path met setup at SS when the repair
stage began, and its worst path was a released one (ing3_valid into u_slice3, +4.4 ps).

*Repair on released paths.* In try b the repair rounds ran on every cell with a 20 ps margin, as
the release's own ECO stage does. They sized and swapped about 200 released cells on paths that
the ECO had not touched, among them the egress and configuration outputs of u_slice1, whose
boundary groups fell to -17.4 and -36.6 ps. From try c on, the repair may touch only new cells and
the nets that the logic stage made or changed, and released cells are held.

*Spliced gate far from its register.* Try c placed each AO21 of the read path at the mean of its
pins, up to 50 um from the register file's data register, whose released input path already
crossed the strip. The new gate and its wire cost 97 ps (-44.5 ps at core_rdata[25]). The gate
now stands at its register, and its released input drives it over the wire that reached the
register before.

*New flops on the tree's leaves.* Up to try d each new flop went on the nearest core_clk leaf with room
for six more loads. The flops and their wires made the stage registers' clock 10 to 27 ps late
(g_stage[1].u_slice_stage.handshake_drop 426.6 to 453.6 ps at SS), so the top needed slice 1's
outputs longer. The new flops now hang on eight leaf buffers of their own, 20 flops each, each a
copy of the nearest leaf buffer and fed from its net.

*Trims judged before the clock loads.* Try e judged the slice trims on the release's extracted
wires before the new logic and its leaf buffers came in, and chose BUFx6f (RVT) for u_slice1's
trim buffer. With the new loads in place slice 1 came out a few ps early again (+0.1 ps on the
egress outputs). The trims are now judged in the repair stage on the ECO's extracted wires, which
chose BUFx8 (RVT), and every boundary group of every slice meets its minimum at SS and FF (the
nearest, u_slice1's directory inputs at FF, by +4.5 ps).

*Error flag.* The first patch cleared the error flag when the write's strobes were short instead
of when they were full. Equivalence found it (u_regfile.core_error, next state differs from the
resynthesized netlist), and the rtl check found the same register.

Unchecked
---------

The slice boundary report of flat timing covers the functional mode only. The trim step's own
figures in shift mode differ from the functional ones only at groups that reach top ports.
