Release 1.5
===========

Release 1.5 makes the per-port drop counters saturate at 0xFFFFFFFF (interface specification,
Register map) by a metal-only ECO on the routed top of release 1.4: spare cells of the base are
rewired, and every cell, fill and tap stays where it was (design plan, Release 1.5). The slices are
release 1.4's. This record gives the development tries that shaped the fix, then the release run.

Base
----

The stage starts from the routed top that make builds for release 1.4 and first checks it against
``flow/whelk_atu/eco/base.sha256``. The rebuilt release 1.4 GDS hashes to f18d7024860c8790...,
which the release 1.4 record gives as f18d7024, and the slice GDS to 5d19797a, as recorded. The
database and DEF hashes in that file were taken from the same rebuild, since the release 1.4
record gives the GDS hashes only.

Development tries
-----------------

The tries used the build folder of the working checkout. Each ran the plan, the ECO stage and the
finish stage (about 15 s together) and was judged on the finish stage's timing at SS and on the
worst path into each counter. Hold at FF stayed at +10.7 ps, as in release 1.4, in every try.

=====  ==============================================================  ===============================
Try    Change                                                          Setup at SS (worst counter)
=====  ==============================================================  ===============================
e1     the drop gated by NOT of an 11-input AND (every flag and the     -1,223.2 ps (counter 3); 36
       top nibble), nearest spare of each function                      spares in 7 clusters, 99 nets
e2     the drop and the first carry gated, a 7-input rest term,         -921.6 ps (counter 3)
       nearest spares
e3     as e2, each counter a home cluster, a spare BUFx4 where the      -460.7 ps (counter 3)
       entries lie over 30 um away
e4     as e3, the home cluster's gates taken by function order          -220.4 ps (counter 3)
       (so the NOR3 keeps the cluster's only AOI211)
e5     the first carry's own gate made drop-free (its drop input        -145.9 ps (counter 3)
       tied), the carry then a NOR of the gated drop
e6     entries moved past chains of buffers and inverters to their      +21.8 ps (block), counters
       ends                                                             +26.7 ps worst
=====  ==============================================================  ===============================

e1 and e2 failed on distance. The top's nine clusters hold one AOI211 and one AO22 each, so an
11-input AND per counter needs gates from seven clusters, up to 160 um from the counters, and the
registers' SDFHx1 outputs and the x1 spares drove those wires at 150 to 400 ps a stage. Splitting
the gating at the first carry (the drop AND the four lower flags) leaves a 7-input rest term, and
the whole fix then fits the five clusters within 60 um (e3, e4).

e4 still missed on counter 3, whose lower nibbles take the drop through a chain of three repair
buffers (rebuffer4185 to 4187, 240 ps). The gated drop came from the first carry, which its OR5
forms 370 ps after the drop, and arrived at the chain 510 ps later than the drop had. Tying the
OR5's drop input (e5) makes its output the four flags alone, early, and the carry a NOR of the
gated drop; moving the entry to the far end of the buffer chain (e6) lets the chain keep the early
drop, and the gate meets the chain's loads. Counter 3 went from -145.9 to +98.9 ps.

The first route of e1 also showed that the router moves neighbouring wires to make way: 149 nets
changed for 99 planned. Holding every other routed net as special wiring of its own shapes while
the changed nets are routed, and splicing only their wires into the edited DEF, left exactly the
planned nets changed in every later try (92 in e6), with no router violation.

The stage leaves three nets of the base with their driver alone (_06904_, net4187 and net6499):
their loads moved to the gated nets, and the inverters and the buffer chain that drove them stay
in place, driving nothing. Sign-off's structure check passes them; they cost leakage only.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit bac49e0, with an empty
build folder, ran from 01:19 to 02:14 (55 minutes) and ended with exit 0; ``make handoff``
followed at the same commit (both folders PASS, "dirty" only for ``runs/signoff.csv``). The base
top rebuilt to the hashes of ``flow/whelk_atu/eco/base.sha256``, the plan and the frozen
exceptions matched the committed lists, and the fixed top's DEF and GDS (f2efb18d) are byte for
byte those of the development build.

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS whelk_atu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       9 of 9 items passed
            base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes
            layer/M1: 0 changes (frozen.except allows 89 changes); 0 names that match no change
    PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
                       nets_rerouted 92 (at most 184)
    flat-timing: PASS func SS setup 2.6 ps, hold 26.2 ps
    flat-timing: PASS func FF setup 174.9 ps, hold 10.1 ps
    flat-timing: PASS shift SS setup 5316.8 ps, hold 26.2 ps
    flat-timing: PASS shift FF setup 5630.1 ps, hold 1.7 ps
    cell-count: PASS 97,536 placed function cells (4 x 20,905 atu_slice + 13,916 whelk_atu (with 38
      spares that the metal fix uses)), +536 against 97,000 (tolerance 1,100)
    ir-split: PASS 1.32% static drop in all (atu_slice 0.26%, whelk_atu_eco 1.06%), limit 2%
    spares: PASS build/whelk_atu_eco/final.def (38 used, as listed)
    drop-saturation: PASS
    drop-saturation-base: PASS, release 1.4 refused
      BENCH FAIL drop_saturation at cycle 117: read 0040 returned 00000006, expected ffffffff
    drop-saturation-gates: PASS (the fixed top's routed netlist)
    mask-diff: 12 of 45 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The drc check of the fixed top ran once more on the release build with ``--seed 13``, on other
windows of the same GDS, and passed:

::

    PASS  drc          3 of 3 items passed, 1536 s
            note: the deck ran on 202 of the die's 1007 windows; --seed draws others
            note: 128427 markers lie in 16 rules that stock blocks break too, and are not judged

Scan shift through all 36 chains, reset-known on the patched RTL and the fixed netlist, the clock
tree check, SLVT, the spare check with its bad case and risk slack also pass on the fixed top.

The fix
~~~~~~~

==========  ========================================  =====================================
Cluster     Spares used                               Counters
==========  ========================================  =====================================
01          AO22, OAI22, 2 NAND2                      1, 2, 3 (one or two gates each)
02          9: AO22, AOI211, NOR2, OAI22, 2 NAND2,    3, and a NAND2 of 0
            2 INV, BUFx4
03          8: AO22, AOI211, NOR2, OAI22, 2 NAND2,    0
            2 INV
04          8: AO22, AOI211, NOR2, OAI22, 2 NAND2,    2
            INV, BUFx4
07          9: AO22, AOI211, NOR2, OAI22, 2 NAND2,    1
            2 INV, BUFx4
==========  ========================================  =====================================

By function: 10 NAND2, 7 INV, 5 AO22, 5 OAI22, 4 AOI211, 4 NOR2, 3 BUFx4; no flop, XOR or cell of
clusters 05, 06, 08 or 09. The 92 rerouted nets are the 38 spares' outputs, 44 existing nets that
gained a spare input or lost an entry, and 10 tie nets. They held 594 um of wire before and 3,008
um after; the top's wire went from 385,909 to 388,323 um (+2,414 um, mostly M6 and M4).

The changed-mask report finds M2 to M7 and V1 to V6 changed (XOR areas from 0.07 um2 on V6 to
38.2 um2 on M6) and the other 33 layers the same, M1 among them: M1 counts 34 more shapes, the
vias' landings, all inside pins already drawn, so its merged layer does not change. Twelve masks
re-spin.

The report was seen to fail its bad case once, in the development build: a copy of the release
1.4 GDS with one BUFx2 moved three sites, on which it names exactly that cell's 16 layers (well,
fin, gate, active, select, LIG and the rest, and M1), and a file in another database unit, which
it refuses.

After the fix the spare check reads, for the free spares alone (the reach from any cell of the
top to the nearest free spare of each function):

::

    spares: 126 cells in 9 clusters, 14608 function cells (0.86%); 38 used, reach of the free ones
    aoi        AOI211x1_ASAP7_75t_R          5                  164.5  input441
    flop       SDFHx1_ASAP7_75t_R           18                  164.2  input441
    mux        AO22x1_ASAP7_75t_R            4                  205.6  input182
    nand       NAND2x1_ASAP7_75t_R           8                  205.3  input182
    oai        OAI22x1_ASAP7_75t_R           4                  205.8  input182
    spares: PASS build/whelk_atu_eco/final.def

Slack of the changed nets (risk slack, flat): setup +27.3 ps at SS (counter 1, full[0] to
value[31]), hold +82.4 ps at FF; the paths into the counters as a whole keep +27.3 and +48.0 ps.

Timing against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ======================  ======================
Figure                                 Release 1.4             Release 1.5
=====================================  ======================  ======================
Top setup at SS (sign-off)             +19.3 ps                +16.5 ps
Top hold at FF, func and shift         +8.2 / +7.6 ps          +9.6 / +9.0 ps
Flat setup, func SS                    +4.0 ps                 +2.6 ps
Flat hold, func FF and shift FF        +10.1 / +2.8 ps         +10.1 / +1.7 ps
Smallest boundary margin, SS           +7.7 ps (shift)         +5.5 ps (u_slice1
                                                               header_north_out)
Smallest boundary margin, FF           +1.4 ps                 +1.3 ps (u_slice2
                                                               header_south_out)
Top registers' mean arrival, SS / FF   435 / 227 ps            441 / 230 ps
Top skew (sign-off)                    27.9 ps                 32.7 ps
Top clock tree check spread            114 ps                  112 ps
Power on the workload, TT              117.07 mW               117.08 mW
Static IR drop, top                    1.06%                   1.06%
Top wire                               385,909 um              388,323 um
=====================================  ======================  ======================

The worst paths are the same as in release 1.4 (ing3_valid into u_slice3's input gate, the
register port's outputs in shift at FF, u_slice2's ing_ready at its boundary), and none runs
through the fix's nets. What moved them is the clock: the fix's M4 and M6 wires cross the upper
branches of the core_clk tree over the north strip, whose extracted capacitance rose by up to 3.3
fF (clknet_5_2_0 3.3, clknet_4_0_0 2.9, clknet_8_3 1.5, clknet_1_0_0 1.4 fF, 14 fF over 20 clock
nets). The top's registers arrive 6 ps later on average at SS and 3 ps at FF, and since the port
budgets count from that mean, the ingress setup at ing3 lost 1.4 ps and the register port's
output hold 1.1 ps; the skew figure rose with the later registers. Hold in sign-off, read against
the slices' models, gained 1.4 ps for the same reason. A next fix could keep its wires off the
clock trunks (a routing blockage or a spacing rule over them) to avoid this.

Pictures
~~~~~~~~

``runs/whelk_atu_1_5_routed.png`` is the fixed top (``build/whelk_atu_eco/final.png``), and
``runs/whelk_atu_1_5_fix.png`` the region of the fix (``make eco-picture``): the 92 changed nets
by layer, the 38 used spares in black, and the counter registers. The long wires to the right and
below are existing nets that the fix rerouted whole: the drop nets from each slice stage.

.. image:: whelk_atu_1_5_fix.png
   :width: 600

Verification
~~~~~~~~~~~~

Sign-off's bench (12 runs), coverage and mutants pass on the patched sources; 29 of 30 and 19 of
20 mutants are caught. Both survivors are in the changed module (a saturation term stuck at 1 in
counter 1's carry, and inverted in counter 3's): they show only at 0xFFFFFF00 and above, which no
run of sign-off's bench reaches, since its runs may not preload. The project's saturation run
catches both (read 0x0044 returned f1000004, read 0x004C returned ff00000a, with the mutants
applied by hand). Equivalence proves the fixed top's netlist against the patched RTL
resynthesized, and the saturation run passes on that routed netlist too.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Antennas (the kit has no rules), the SRAM views beyond typical, and DRC outside the sampled
windows.
