atu_slice first placement
=========================

The first full-size slice (16 windows) was carried from synthesis to
timing-driven global placement. The RTL was the slice as it stood in the
working tree before its modules were committed, so the figures are a first
reading of size and timing and will be taken again on the committed RTL.

.. image:: atu_slice_first_placement.png
   :width: 480

Size
----

Synthesis gave 17,643 cells, 5,854 of them registers, and 5,788 um2 with
the four banks (2,979 um2 of standard cells). After the scan swap
(5,870 flops to SDFH), repair and legalization the slice holds 18,585
standard cells without taps, 1,454 taps and end caps, and four banks.

The planned outline of 110.16 x 106.38 um came out at 57.0% utilization
(run a). We kept the aspect ratio and grew the outline to 115.24 x 110.97 um,
which gives 52.1% (run b)::

    floorplan: pass utilization: 52.1% of 12304 um2 (cells 3558, taps 42, macros 2809; target 52 +- 1)

Note that four slices of 115.24 um with three channels of 12 um need about
497 um, a little more than the 490 um of the top's planned outline.

Timing
------

Run b misses setup by 18 ps on three kinds of path::

    Startpoint: dir_rsp_valid (input port clocked by core_clk)
    Endpoint: u_context.responses[3]$_DFF_P_
                                 -18.0   slack (VIOLATED)
    Startpoint: egr_ready (input port clocked by core_clk)
    Endpoint: u_egress.count[2]$_DFF_P_
                                 -10.2   slack (VIOLATED)
    Startpoint: u_splitter.match_granule[1]$_DFFE_PP_
    Endpoint: u_match.select_hit[2]$_DFFE_PP_
                                  -5.9   slack (VIOLATED)

The first two start at ports. dir_rsp_valid is budgeted as a port that is
registered in the slice (250 ps inside), but in the RTL it feeds a chain of
three full adders before its register. egr_ready has 281 ps inside the slice
and passes five gates and two full adders into the egress count. Both are
fixed in the RTL (register the port first, or count with a one-hot or
precomputed next value), not by moving the budgets, which come from the top.
The third path is the window compare: synthesis maps the 42-bit magnitude
compare as a ripple of 20 AO332 and OA332 gates.

Hold is met by 7.3 ps with ideal clocks. Routing congestion at placement is
estimated at 0.90 of capacity in the worst 1% of bins.

Checks
------

The floorplan and scan check passed on run b: four banks legal and facing
the centre, no cell in a bank's 2 um keep-out, every port on its edge,
signal pins on M4 and M5, the grid up to M6, and 8 chains of 733 or 734
flops on core_clk with all 5,870 scan flops chained. The placed netlist was
proved equal to the RTL in 14 s with scan_en held at 0. The sign-off
command's early run on the DEF passed lock, taps, constrained and
exceptions, and failed sdc only because the slice configuration has no
port entries yet.

Run times on 8 threads: synthesis 9 s, all layout stages 22 s, equivalence
14 s, early sign-off 2 min 18 s.

Committed RTL with 21 windows
-----------------------------

The slice RTL was then committed with NUM_WINDOWS at 21. Synthesis gave
20,660 cells, 7,646 of them registers, and the placed slice holds 22,317
standard cells without taps. In the outline of run b that is 59.1%, so the
outline grew again to 122.69 x 118.26 um for 52.0% (run c). Four such slices
with three 12 um channels need about 527 um, well over the top's 490 um.

The same port paths now miss by more, because the pins lie further from
their registers::

    Startpoint: dir_rsp_valid (input port clocked by core_clk)
    Endpoint: u_context.responses[3]$_DFF_P_
                                 -40.7   slack (VIOLATED)
    Startpoint: egr_ready (input port clocked by core_clk)
    Endpoint: u_egress.count[1]$_DFF_P_
                                 -16.5   slack (VIOLATED)

Run c used the shared stage scripts as they stood in the working tree,
which repair with ``-case_ports`` so that scan_en and test_mode get buffer
trees. All floorplan and scan checks passed. The early sign-off run on the
same RTL in the outline of run b passed lock, taps, exceptions, constrained
and sdc. It was not repeated on run c.

Not checked
-----------

Nothing was routed, so there is no overflow, DRC, IR drop or clock tree.
Timing in shift mode and at FF was not run in the flow.
