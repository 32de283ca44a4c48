Boundary minimums
=================

Until run e every registered slice port had a minimum input and output delay
of 0 against the slice's mean clock arrival, and nothing on the top's side
budgeted the minimum. The slice then padded every registered input as if the
top could launch at its own mean with no clock-to-output and no wire. About
690 of its 1,111 hold buffers at the clock tree stage sat behind input ports,
and its worst setup path at SS (+1.3 ps, cfg_wdata[78] into u_config, sign-off
run 5) carried three of them.

Derivation
----------

Flat timing now reports, for each slice and each boundary group, the
earliest data arrival at the slice's inputs and the latest time at which the
top still needs the old value of its outputs, both against the mean clock
arrival at that slice's own registers (``scripts/flat_timing.tcl``, func mode,
one run a corner). Hold buffers on the way count as wire. The table gives the
worst of the four slices in development run f0, the first top on the slice
with the new clock tree (see `whelk_atu routing`_), in ps:

====================  =============================  =======  =======  ========
Group                 Ports                          FF       SS       Budget
====================  =============================  =======  =======  ========
directory in          dir_rsp_*                      63.8     148.6    55
configuration in      cfg_valid, op, addr, wdata,    15.4     53.7     10
                      pause
reset in              core_rst_n                     72.8     165.8    65
scan in               scan_in*                       31.7     73.1     0
south header in       ing_valid, hdr, sideband       0.0      5.4      -10
north header in       egr_ready                      6.6      13.9     -10
directory out         dir_req_*                      16.8     31.8     10
configuration out     cfg_done, rdata, idle, err_*,  1.0      -2.4     -10
                      corrected
scan out              scan_out*                      36.1     58.2     0
south header out      ing_ready                      9.2      8.7      0
north header out      egr_valid, hdr, payload        14.8     17.4     0
====================  =============================  =======  =======  ========

For inputs the budget is the minimum input delay and for outputs the minimum
output delay. Each registered group's budget is the smaller of its two
corners less 5 ps for later layout changes, rounded down to 5 ps. The
configuration outputs are captured in the top's clock-gated stage registers,
which are clocked late, so their minimum is negative. It costs the slice
nothing, since those outputs leave flops.

The first setting held in func mode only, and the slice's sign-off (``--only
slack,electrical``) then missed hold in shift by 12 ps at scan_in[5] and by
0.9 ps at core_rst_n, because shift timed every input from 0 and the slice's
repair runs in func mode alone. scan_clk reaches both sides through the same
trees as core_clk, so the minimums now hold in both modes. The scan ports keep
0, because their chains are fed from other chains' ends and from the top's
scan pins, whose shift budget starts at 0.

Header ports
------------

The specification gives the header ports a minimum of 0 at the top's pins.
Between the top's pin and the slice's pin there is the port's driving cell,
one port buffer and a few um of wire, 45 ps at SS in the routed top against
the 40 ps that the plan gives the top. In run e the top padded these paths
with 858 hold buffers, two or three on each, which took the ingress setup
margin. Flat timing read +6.3 ps in run e, and between -36.9 and +21.1 ps in
the development runs with the new slice, where a path such as
ing3_sideband[2] carried three hold buffers and kept +50 ps of hold once
extracted.

The slice now pads its header inputs for an arrival 10 ps ahead of its mean,
where its own ingress paths have room, and after the top's tree stage the
header-input nets take no more hold buffers (``hold_free_ports``). Two
further tries failed:

- Without hold buffers on those nets at the tree stage too, flat timing
  missed hold on the header inputs by 37.3 ps at SS and 11.5 ps at FF. The
  tree stage's padding stays.
- A slice input budget of 770 ps for the south header inputs, which would
  give the top the 45 ps that it uses, left the slice 23.2 ps short at SS
  after its own repair. The budget stays at 760 ps, and the slice's margin on
  those paths covers the top's extra 5 ps.

Results
-------

The release run (see `release 1.0`_) is the first clean run with these
budgets:

===============================================  ======================  ======================
Figure                                           Before (run e,          Release run
                                                 slice sign-off run 5)
===============================================  ======================  ======================
Slice hold buffers after the clock tree stage    1,111                   818
Slice hold buffers, routed                       1,669                   1,395
Top hold buffers, routed                         2,887                   1,439
Slice worst setup at SS                          +1.3 ps, cfg_wdata[78]  +13.5 ps, cfg_valid
                                                 into u_config.wdata,    into the write data's
                                                 three hold buffers      clock gate, none
Flat timing, header inputs at SS                 +6.3 ps                 +9.8 ps
Flat timing, hold at FF                          +10.1 ps                +7.6 ps
===============================================  ======================  ======================

Flat timing passes in both modes at both corners, so the boundary holds. The
boundary table of the release run, worst of the four slices, is not inside
every budget, though (ps):

====================  =======  =======  ========
Group                 FF       SS       Budget
====================  =======  =======  ========
directory in          67.2     153.4    55
configuration in      20.0     72.9     10
reset in              88.4     181.4    65
south header in       -14.0    -3.3     -10
north header in       -6.8     9.0      -10
directory out         31.3     43.8     10
configuration out     -9.8     -21.3    -10
south header out      -0.1     13.2     0
north header out      0.2      -15.8    0
====================  =======  =======  ========

Four groups fall outside their budget: the south header inputs of u_slice3 at
FF, the configuration outputs at SS, the north header outputs of u_slice1 at
SS and ing_ready of u_slice0 at FF. The tree and floorplan changes after run
f0 moved the top's side, and slice 3 is now clocked 13 ps (SS) to 20 ps (FF)
after the top's mean. The slice's outputs leave flops, whose clock-to-output
covers those figures with room, and flat timing passes with the real paths,
but the slice's own sign-off no longer covers the boundary by itself. The
minimums have to be derived again from the release run, with a wider guard
on the output groups, which we have not done.

.. _release 1.0: release_1_0.rst

.. _whelk_atu routing: whelk_atu_route.rst
