Release 1.4
===========

Release 1.4 is the new base: the RTL takes in release 1.3's per-port drop counters, both levels
carry spare cells, and both go through the whole flow and sign-off again (design plan, Release
1.4). This record gives the development runs that shaped the flow, then the release run.

Development runs
----------------

The development runs used the build folder of the working checkout, with the thread count of
the release run (8), since the layout tool's results do not depend on it (a top rebuilt from its
tree stage with 6 and with 8 threads gave the same final DEF).

Slice
~~~~~

The slice's netlist did not change; only the spare stage and what followed it did.

=====  =====================================================  ==============================================
Run    Change                                                 Result
=====  =====================================================  ==============================================
s1     spare stage, release 1.3's flow                        sign-off: setup -1.4 ps at SS (egr_ready to a
                                                              copied clock gate's enable), 15 pins over the
                                                              320 ps slew limit, worst 357 ps at
                                                              clkgate_enable2181/A
s2     every repair of slew keeps 15% of the limit in hand    setup +8.2 ps, slew still 361 ps there
s3     the test nets repaired again on the global routes      slack and electrical pass: setup +8.7 ps,
                                                              hold +9.4 ps
=====  =====================================================  ==============================================

The slew misses sat on one net of the test_mode tree: a BUFx12f driving 29 clock gate enable
buffers across the slice, 98 fF. The tree stage repairs the test nets apart on estimated wires,
read 319.6 ps there against the limit of 320, and then holds them dont_touch, so no later repair
saw the routed wire; sign-off read 357 ps. The test nets are now repaired again after global
route, on the routes.

Top: global route
~~~~~~~~~~~~~~~~~

The top's global route stage stops the flow on any overflow left after its repair. The first
1.4 top left some, always at the edges of bank 1 (the bank over slice 1's east end), where the
gcell row at the bank's bottom edge is half covered by it (capacity 8 against about 20 beside).
The nets there were the repair's buffers on the long nets that pass bank 1 (the configuration
write data to stages 2 and 3, the drop and read chains), which stood in the first free rows
above the bands and beside the bank's corners, so their wires ran along that row.

=====  =====================================================  ==============================================
Run    Change                                                 Overflow after the first route / the repair
=====  =====================================================  ==============================================
g1     release 1.3's settings, spares and the new RTL         7 / 6 (bank 1's corners, band rows)
g2     slew margin of 15% (s2)                                0 / 0
g3     new slice views (s3)                                   2 / 7
g4     global route without timing weights (not kept)         5 / 6
g5     3.24 um free beside each bank's edges                  1 / 1
g6     4.32 um (not kept)                                     1 / 3
g7     M6 adjustment 0.1 with g5                              0 / 3
g8     a full route after the repair where the incremental    0 / 3
       update leaves overflow
g9     bands end 1.08 um below the banks                      0 / 3 (moved to bank 1's pin edge)
g10    placement density 0.58                                 0 / 0 with the BUFx12f axi chain, 0 / 2 with
                                                              BUFx4
g11    soft keep-outs beside each bank's bottom corners       0 / 0 with BUFx4 and with BUFx8
g12    g11 alone, on release 1.3's other settings (not        2 / 5
       kept)
=====  =====================================================  ==============================================

g2 and g3 show how thin the margin was: the same settings gave 0 or 7 tracks after a small change
elsewhere. The release keeps g5, g7, g8, g9, g10 and g11 together, the one combination that came
out clean over three different clock trees.

Top: axi_clk delay chain
~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================  =================================================================
Run    Chain                  Result (flat timing, mean arrival at the top's registers)
=====  =====================  =================================================================
x0     22 BUFx12f (1.3)       axi_clk 1 ps ahead of core_clk at SS, 4 ps at FF (release 1.3)
x1     13 BUFx4               7 ps ahead at SS, 12 ps at FF; flat shift hold at FF -1.7 ps at
                              err_log_valid
x2     14 BUFx8               7 ps ahead at SS, 6 ps at FF; flat shift hold at FF +2.8 ps
=====  =====================  =================================================================

BUFx4 has the longest stage but follows the core tree worst from SS to FF; BUFx8 steps nearly as
far and follows it almost as BUFx12f does (``scripts/buffer_chain.py``: ratios 1.74, 1.70, 1.68).

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 62fb15a, with an
empty build folder, 19:45 to 20:45 (59 minutes), exit 0, then ``make
handoff`` at the same commit (PASS for both levels, 17 files each; "dirty" only for
``runs/signoff.csv``, which the run writes). The development build gave the same figures, and
the same final DEFs.

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whelk_atu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing: PASS func SS setup 4.0 ps, hold 26.2 ps
    flat-timing: PASS func FF setup 175.1 ps, hold 10.1 ps
    flat-timing: PASS shift SS setup 5317.4 ps, hold 26.2 ps
    flat-timing: PASS shift FF setup 5629.9 ps, hold 2.8 ps
    scan-shift: PASS 36 chains of 99 to 889 flops shifted through whelk_atu with the traced length and inversion
    reset-known: PASS 16 control outputs of whelk_atu (netlist) known for 64 cycles after reset
    clock-tree: PASS atu_slice core_clk: 6202 registers, insertion 147 to 197 ps (mean 187), spread 50 ps
    clock-tree: PASS whelk_atu core_clk: 27480 registers (4 blocks), insertion 365 to 479 ps (mean 463), spread 114 ps;
      axi_clk: 101 registers, insertion 379 to 429 ps (mean 428), spread 50 ps
    cell-count: PASS 97,498 placed function cells (4 x 20,905 atu_slice + 13,878 whelk_atu), +498 against 97,000
      (tolerance 1,100); with 910 spare cells (4 x 196 atu_slice + 126 whelk_atu) 98,408, +1,408 against 97,000, not judged
    ir-split: PASS 1.32% static drop in all (atu_slice 0.26%, whelk_atu 1.06%), limit 2%
    spares: PASS build/atu_slice/final.def
    spares: PASS build/whelk_atu/final.def

Reset-known also passes on both levels' RTL and on the slice's netlist, scan shift through the
slice's 8 chains, and no SLVT cell stands in any netlist, DEF or GDS of either level. The final
GDS hashes begin f18d7024 (whelk_atu) and 5d19797a (atu_slice). The drc check ran once more on
this build with ``--seed 11`` at both levels, on other windows of the same GDS, and passed:

::

    whelk_atu: PASS  drc  3 of 3 items passed, 1570 s  (202 of 1007 windows; 127770 markers in 14 stock rules, not judged)
    atu_slice: PASS  drc  3 of 3 items passed, 371 s   (36 of 144 windows; 19660 markers in 12 stock rules, not judged)

.. image:: whelk_atu_routed.png
   :width: 600

Timing against releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==============  ==============  ==============
Figure                                 Release 1.2     Release 1.3     Release 1.4
=====================================  ==============  ==============  ==============
Slice setup at SS (sign-off)           +12.7 ps        +12.7 ps        +8.7 ps
Slice hold at FF                       +9.4 ps         +9.4 ps         +9.4 ps
Top setup at SS (sign-off)             +24.8 ps        +21.5 ps        +19.3 ps
Top hold at FF, func and shift         +9.7 / +9.2 ps  +11.1 / +11.0   +8.2 / +7.6 ps
Flat setup, func SS                    +13.8 ps        +9.5 ps         +4.0 ps
Flat hold, func FF and shift FF        +9.6 / +9.6 ps  +9.6 / +7.8 ps  +10.1 / +2.8 ps
Smallest boundary margin, SS           -3.5 ps         +6.7 ps         +7.7 ps (shift)
Smallest boundary margin, FF           +3.0 ps         +4.5 ps         +1.4 ps
Top skew (sign-off)                    35.8 ps         98.0 ps         27.9 ps
Top clock tree check spread            119 ps          173 ps          114 ps
Static IR drop, top                    1.06%           1.06%           1.06%
Power on the workload, TT              116.42 mW       116.71 mW       117.07 mW
Top wire                               367,660 um      385,262 um      385,909 um
=====================================  ==============  ==============  ==============

Where the margin went:

* Slice setup (+12.7 to +8.7 ps): the slice's layout changed with the spares, the 15% slew
  margin and the second test-net repair; its worst path is now egr_ready into a copied egress
  clock gate's enable, an input path against the slice's 800 ps budget. The slice's own repair
  keeps 5 ps of setup in hand and reached that.
* Flat setup (+9.5 to +4.0 ps) and top setup (+21.5 to +19.3 ps): both are the header inputs of
  port 3, ing3_valid into u_slice3's input gate enable, where the slice's own input path has less
  room than in release 1.3. The top's part of the path (the port's driver, one port buffer and
  the wire) is as before.
* Flat hold in shift at FF (+7.8 to +2.8 ps): the register port's outputs (err_log_valid,
  err_uncorrectable, irq), launched by axi_clk registers and held against scan_clk's mean at the
  core registers; the BUFx8 chain brings axi_clk 6 ps ahead of the core registers' mean at FF,
  against 4 ps with release 1.3's BUFx12f chain.
* Smallest boundary margin at FF (+4.5 to +1.4 ps): u_slice2's ingress ready output
  (header_south_out), in both modes.

Slice boundary, both modes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing now holds every boundary group of every slice to the minimum delay of the slice's
constraints, in functional and shift mode, and fails a group under it. The worst slice's margin
in each group, in ps:

==================  ==========  ==========  ==========  ==========
Group               func SS     func FF     shift SS    shift FF
==================  ==========  ==========  ==========  ==========
directory_in        +112.9      +17.9       +112.9      +17.9
configuration_in    +44.5       +10.5       +44.5       +10.5
reset_in            +167.8      +42.1       untimed     untimed
scan_in             +51.1       +16.1       +50.5       +16.1
header_south_in     +11.9       +7.6        +11.2       +7.6
header_north_in     +21.5       +12.6       +20.9       +12.7
directory_out       +88.7       +45.4       +88.7       +45.4
configuration_out   +20.6       +23.9       +20.6       +23.9
scan_out            +54.4       +42.4       +72.7       +42.6
header_south_out    +11.0       +1.4        +7.7        +1.6
header_north_out    +14.4       +10.5       +14.4       +10.5
==================  ==========  ==========  ==========  ==========

Every group meets its minimum at SS and FF in both modes. The reset input is untimed in shift,
where the constraints hold core_rst_n at 1.

axi_clk delay chain
~~~~~~~~~~~~~~~~~~~

``make clock-chain`` on this run's build and on release 1.3's (flat, default activity with the
clocks toggling every cycle):

=====================================  ======================  ======================
Figure                                 Release 1.3             Release 1.4
=====================================  ======================  ======================
Chain                                  20 BUFx12f (22 less 2   14 BUFx8 (16 less 2
                                       trimmed)                trimmed)
Cell width in all                      19.4 um                 9.1 um
Delay, first input to last output, SS  349.5 ps                349.7 ps
Delay at TT and FF                     260.7 ps, 210.5 ps      257.1 ps, 203.8 ps
Worst slew on its loads, SS            11.0 ps                 14.7 ps
Chain power at TT                      63.2 uW                 28.5 uW
Every clock network of the flat block  8.128 mW                8.476 mW
axi_clk against core_clk, mean at      1 ps and 4 ps ahead     7 ps and 6 ps ahead
the top's registers, SS and FF
=====================================  ======================  ======================

The chain takes less than half the power and width for the same delay. The whole block's clock
power rose by 0.35 mW with the counters' 160 flops and their tree, and the slices' new trees. In
the top's own sign-off (workload, TT) the clock figure is 1.266 mW against 1.170 mW.

Top skew
~~~~~~~~

In release 1.4 the counters' flops are on the ordinary core_clk tree. The sign-off's skew figure
is 27.9 ps (35.8 in release 1.2, 98.0 in release 1.3). The clock tree check's earliest sink is
u_core_reset_sync.stage1_n at 365.4 ps and its latest a register inside u_slice1 at 479.3 ps
(spread 114 ps; 119 and 173 ps before); for axi_clk 379.3 ps at u_axi_frontend.s_axil_rdata[4]
to 429.2 ps at s_axil_rdata[12].

Spare cells
~~~~~~~~~~~

``make checks`` runs the spare check on both levels: every spare fixed, its inputs on its own
cluster's tie nets, its outputs open, every function present. Largest distance from a function
cell of the level to the nearest spare of each function:

==========  =========================  ========  ========  =========================
Function    Slice master               Slice     Top       Top master
==========  =========================  ========  ========  =========================
flop        SDFHx1_ASAP7_75t_R         28.8 um   164.2 um  SDFHx1_ASAP7_75t_R
inverter    INVx1_ASAP7_75t_R          27.8 um   165.1 um  INVx1_ASAP7_75t_R
nand        NAND2x1_ASAP7_75t_R        27.3 um   165.1 um  NAND2x1_ASAP7_75t_R
nor         NOR2x1_ASAP7_75t_R         27.5 um   165.0 um  NOR2x1_ASAP7_75t_R
aoi         AOI21x1_ASAP7_75t_R        27.5 um   164.5 um  AOI211x1_ASAP7_75t_R
oai         OAI22x1_ASAP7_75t_R        27.6 um   165.0 um  OAI22x1_ASAP7_75t_R
xor         XOR2x2_ASAP7_75t_R         28.1 um   164.8 um  XOR2x2_ASAP7_75t_R
mux         AO222x2_ASAP7_75t_R        28.0 um   164.7 um  AO22x1_ASAP7_75t_R
buffer      BUFx2_ASAP7_75t_R          27.7 um   164.9 um  BUFx4_ASAP7_75t_R
tie cells   TIEHIx1, TIELOx1           28.0 um   165.4 um  TIEHIx1, TIELOx1
==========  =========================  ========  ========  =========================

The slice has 196 spares against 23,412 routed function cells (0.84%), the top 126 against 14,608
(0.86%); against the placed counts of the cell check, 0.94% and 0.91%. At the top the farthest
cell is a header input buffer (input441) in the rows under the slices, where no cluster stands.
Over the north strip alone (cells above y = 118 um) the largest distance to a spare NAND is
72.4 um, at a repair buffer in slice 2's band (measured on this build with the check's own
reader). The top's netlist uses no AND-OR mux
cell, so its mux spare is the stage's fallback, AO22x1.

.. image:: atu_slice_spares.png
   :width: 600

.. image:: whelk_atu_spares.png
   :width: 600

Not run or not met
------------------

* No [[allow]] lists the spares' constant outputs, as the release asked: their outputs are open,
  sign-off's structure check finds no constant output on them, and an [[allow]] naming them
  fails as a name that matches no finding (tried on the slice).
* The top's global route has no overflow only with the settings of g11; small changes elsewhere
  gave up to 7 tracks at bank 1's edges.
* Thin margins: flat setup +4.0 ps, flat hold in shift at FF +2.8 ps, the smallest boundary
  margin +1.4 ps at FF.
* The spares' reach at the top is measured to every cell, header input buffers included, and
  no metal-only fix was tried on this base.
