whelk_atu first placement
=========================

The top was taken from synthesis to timing-driven placement with the four
slices as blocks. Each slice is read as the abstract and slow-corner timing
model written from the placed slice of the time, so every figure that passes
through a slice is an estimate on that model, with ideal clocks inside and
outside the slice. The directory banks are timed on their typical-only view.

.. image:: whelk_atu_first_placement.png
   :width: 600

In the picture the crossbar is green, the directory banks and their registers
yellow, the register file cyan, the AXI front end and the error log magenta,
the slice stages red and the port buffers dark green. The grey boxes are the
placement regions.

Size
----

Synthesis with the slice as a box gave 7,559 cells, 2,604 of them registers.
After the scan swap, port buffers, repair and legalization the top's own logic
in run e holds 13,291 standard cells without taps (1,910 um2):

=============  ======
Kind           Cells
=============  ======
Flops (SDFH)   2,604
Clock gates    22
Buffers        5,553
Inverters      1,892
Other logic    3,216
Tie cells      4
=============  ======

Of the buffers, 1,380 sit on the ports and about 1,050 came from the repair of
slew and long wires. The scan stitch made chains 32 to 34 on core_clk (833,
834 and 834 flops) and chain 35 on axi_clk (99 flops). The port scan_en drives
a tree of eight levels.

The die follows the slice outline. With the slice at 122.69 x 118.26 um the
slice pitch is 134.352 um (channels of 11.664 um) and the die 539.568 x
181.98 um, 65% used, most of it by the slices.

First run and its misses
------------------------

The first run (a) placed the top with only the repair of slew and load. It
missed by 189 ps, on every group but the configuration bus and the register
port::

    u_dir_bank3.u_sram.u_macro/addr_in[6] (fakeram_256x64) 1031.00 1081.42  -50.42 (VIOLATED)
    u_slice3/dir_rsp_error (atu_slice)    993.07 1030.14  -37.07 (VIOLATED)
    egr2_hdr[125] (output)                361.00  550.42 -189.42 (VIOLATED)
    u_error_log.cnt_drops[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1039.76 1051.06  -11.30 (VIOLATED)

The crossbar and response paths crossed 250 to 300 um of the north strip on
chains of BUFx2 that the slew repair had left, at about 1 ps per um. The
placer had also pulled the register port, the crossbar and the banks' logic
into one heap above slice 1.

We then held the registers of each unit in bands of the north strip (run b):
each bank's holding register, arbiter and request queue west of its bank,
each slice stage above its slice, and the register port and error log at the
west end. That made it worse, because only registers can be held. The
unnamed logic between them went where the other ends pulled it, so the ECC
check of bank 3 ended up far from both its register and slice 3, and the
error log's merge of the four slice reports far from the log::

    u_slice3/dir_rsp_hit (atu_slice)      998.58 1349.19 -350.61 (VIOLATED)
    u_error_log.more[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1020.42 1445.20 -424.79 (VIOLATED)

Trials on the same database showed that a repair of setup after placement
does most of the work, and that the bank bands hurt even with it (response
-295 ps). So placement now repairs setup (place_repair_timing), the bank
bands are gone, and the error log is left free. The register port keeps its
band at the west end, shared with slice 0's stage, and slices 1 to 3 keep a
stage band each, which gained about 100 ps on the configuration bus over
leaving them free (run c).

Timing at placement
-------------------

Run d is run c on the slice at its outline for the 21-window RTL, and run e
the same flow on the slice as it was placed next, with its egress outputs
driven harder. Worst setup slack by group at SS, with 30 ps of uncertainty
and the 5% and 10% derates:

=============  ======  ======  ======  ======  ======
Group (ps)     Run a   Run b   Run c   Run d   Run e
=============  ======  ======  ======  ======  ======
crossbar       -50.4   +23.3   +98.6   +74.3   +66.6
response       -37.1   -350.6  +44.9   +50.9   +63.2
configuration  +297.7  +491.9  +546.1  +556.9  +591.4
header_in      -1.3    -1.9    +1.6    -2.1    +38.7
header_out     -189.4  -201.4  -94.6   -94.3   +98.5
axi_clk        +428.6  +532.4  +474.5  +427.2  +538.1
core_clk       -11.3   -424.8  +59.8   +18.5   -28.9
=============  ======  ======  ======  ======  ======

In run d the header groups missed, and most of their miss lay inside the
slice::

    u_slice3/egr_hdr[55] (atu_slice)     358.1 after the clock
    rebuffer6745/Y (BUFx3_ASAP7_75t_L)    55.5
    output1225/Y (BUFx6f_ASAP7_75t_L)     38.6
    egr3_hdr[55] (out)                   455.3   -94.3 slack

The slice constraints give the slice 281 ps from its clock to egr_hdr and
leave the top 80 ps from the slice pin to the north pins. The model gave
358 ps, and the top's two buffers over the 60 um of the north strip took
97 ps, 17 ps over its share. egr_ready was the same on the way in, with the
top at 101 ps. In run e the slice drives egr_valid out at 194 ps and both
header groups meet with room.

Run e misses by 29 ps (TNS -97 ps) on one kind of path, from a slice stage's
drop report to the error log's count of reports it could not log::

    g_stage[3].u_slice_stage.drop_valid$_SDFF_PP0_/QN     70.3
    rebuffer1882/Y (BUFx3_ASAP7_75t_L)                   234.8
    _10818_/Y (AND4x2_ASAP7_75t_L)                       500.8
    ... four full adders and the saturation ...
    u_error_log.more[0]$_SDFF_PP0_/D                    1067.7   -28.9 slack

The error log adds up the reports of all four slices and saturates in the
same cycle in which they cross the north strip. The log sits between the
stages, so each report has about 200 um to go. Registering the four reports
at the log before counting them would take the path off the period; the log
is not on the lookup's latency.

The worst hold slack is +17 ps in run d and +18 ps in run e, at SS with
ideal clocks.

make place-top from an empty build folder took 48 s on 8 threads: synthesis
of the top 4 s, each of the three slice views 3 s, the layout stages about
32 s (first placement 10 s, placement with repair 15 s), and the report and
picture 2 s.

Failed or not checked
---------------------

- The sign-off command's early run on the DEF of run d (about 2 minutes)
  passed lock, taps, exceptions and constrained, and failed sdc: the scan
  ports have a 300 ps budget against core_clk in func mode, and the
  specification's limits give them a budget in shift mode only. Without
  those delays the same run fails constrained instead (chain heads and ends
  unconstrained), so the sign-off configuration needs a func entry for the
  scan ports. The configuration reads the slice views from
  build/atu_slice/views, where none are written yet, so that run did not
  judge any path through a slice.
- A port buffer of BUFx6f instead of BUFx4 moved the register file's read
  path from +18 to -158 ps, through a 24-load select net in its read mux.
  That path is fragile and is the next one to watch.
- scan_in[32] to scan_in[35] and scan_out[32] to scan_out[35] have no port
  buffer, because they reach no cell until the chains are stitched, after
  the ports are buffered. The sign-off electrical check will ask for one.
- The abstract blocks M1 to M6 over the whole slice, its pins included.
  Whether the router reaches the slice pins and the M6 supply pins through it
  was not tried.
- The grid generator left 55 spots at the bank edges without an M4 to M5
  via (PDN-0110), and the supply pins on M9 are not yet the switch's bumps.
- Nothing was routed and no clock tree was built, so there is no overflow,
  DRC, IR drop, FF timing or shift-mode timing with real clocks. Shift mode
  was only checked for clean constraints and positive slack with ideal
  clocks.
