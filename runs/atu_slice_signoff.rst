atu_slice sign-off
==================

The routed slice was signed off six times with ``make signoff-slice``, each
a whole run of the sign-off command on the final DEF and GDS. Every run read a
copy of the configuration that named the final DEF. The configuration now
names it itself, and the make target runs it directly. Runs 5 and 6, at 18 windows, pass::

    SIGNOFF PASS atu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Runs
----

Run 1 was the first routed slice (21 windows, 122.69 x 118.26 um). It missed
setup at SS by 4.6 ps on cfg_wdata[115], whose path carried four hold
buffers, and 50 ports had no buffer of their own::

    fail setup/func/SS: -0.004579 ns (at least 0), cfg_wdata[115] to u_config.wdata[115]$_DFF_P_/D
    fail port_buffers: 50 ports meet logic with no buffer or pad between: cfg_valid, dir_rsp_valid, egr_ready, ...

The bench failed every test on that RTL, most of them with a watchdog on the
egress port, so power and IR drop could not be measured. The clock tree stage then got
port buffers, the late clock gates and the kept tree (see `atu_slice clock
tree`_).

Run 2 (20 windows, 119.29 x 115.02 um) passed timing, the electrical checks,
power and IR drop. The bench still failed its windows and registers tests,
so coverage and mutants could not run.

Run 3 is on the RTL with the shortened response and egr_ready paths, and with
hold repair that keeps the setup margin (see `atu_slice routing`_). It took
18 min 36 s on 8 cores. Its main figures are in ``signoff.csv`` beside this
record, written by the sign-off command itself
(``make signoff-slice SIGNOFF_FLAGS=--record``), and the record check of later
runs compares against them.

Run 4 rebuilt both levels from an empty build folder on the testbench that
judges no output before the power-up reset, with the tag, size order and
every-bit error tests added. It reproduced run 3's layout figure for figure
(setup +4.6 ps, hold +8.6 ps, 23.14 mW) and passed every check, gatesim and
mutants included (30 of 30 mutants caught, 20 of 20 in control logic). It
ended FAIL only because the pending row for gatesim then had nothing under
it. That rebuild also counted 101,291 placed instances, which moved
NUM_WINDOWS to 18 (see `atu_slice window count`_).

Run 5 is the slice at 18 windows on its 118.044 x 113.67 um outline. Its
global route left one track of overflow on one gcell edge, which had free
tracks, and the detailed route was clean. The run took 16 min on 8 cores and
wrote its figures to ``signoff.csv``.

Run 6 is run 5's layout with its GDS written without timestamps. The top's
first run at 18 windows could not match run 5 to the slice's GDS, because a
later make call had streamed the unchanged DEF again into a file that
differed only in its timestamps (see `whelk_atu sign-off`_). Run 6 gave run
5's figures exactly.

=============  ========  ========  ========  ========  ========  ========
Check          Run 1     Run 2     Run 3     Run 4     Run 5     Run 6
=============  ========  ========  ========  ========  ========  ========
slack          fail      pass      pass      pass      pass      pass
electrical     fail      pass      pass      pass      pass      pass
bench          fail      fail      pass      pass      pass      pass
coverage       error     error     pass      pass      pass      pass
mutants        error     error     pass      pass      pass      pass
gatesim        fail      fail      fail      pass      pass      pass
power          error     pass      pass      pass      pass      pass
ir             error     pass      pass      pass      pass      pass
record         error     written   written   written   written   written
all others     pass      pass      pass      pass      pass      pass
verdict        FAIL      FAIL      FAIL      FAIL      PASS      PASS
=============  ========  ========  ========  ========  ========  ========

Figures of runs 3 and 5
-----------------------

=====================================  ================  ================
Figure                                 Run 3             Run 5
=====================================  ================  ================
Windows, outline (um)                  20, 119.29 x      18, 118.04 x
                                       115.02            113.67
Setup slack, func, SS                  +4.6 ps           +1.3 ps
Hold slack, func, FF                   +8.6 ps           +9.8 ps
Mean clock latency, SS                 208 ps            207 ps
Clock skew                             30.1 ps           33.8 ps
Port register skew, SS                 18.5 ps           21.7 ps
Clock slew at registers, TT            29.9 ps           31.2 ps
Synthesized cells                      20,711            19,622
Utilization, routed                    54.9%             54.1%
Wire length                            200,201 um        193,831 um
Router and DRC deck violations         0 and 0           0 and 0
Power on the workload, TT              23.1 mW           23.06 mW
Of it in the banks                     20.2 mW           20.23 mW
Static IR drop, VDD and VSS            0.19% and 0.18%   0.20% and 0.19%
Mutants caught                         all               30 of 30
=====================================  ================  ================

The worst setup paths of run 5 all start at configuration inputs::

    cfg_wdata[78] (in)                     1.1034
    input1604/Y (BUFx4_ASAP7_75t_R)        1.1535
    hold3050/Y (BUFx2_ASAP7_75t_R)         1.1841
    hold3051/Y (BUFx4_ASAP7_75t_R)         1.2231
    hold3052/Y (BUFx4_ASAP7_75t_R)         1.2645
    u_config.wdata[78]$_DFF_P_/D           1.2646
    ...
    0.0013   slack (MET)

Each of these paths carries three hold buffers (hold3050 to hold3052 above).
The configuration inputs have a minimum input delay of 0 ps, counted from
the mean register arrival, and the configuration write register is clocked
through its clock gate, so the hold repair pads these inputs and the setup
margin is what remains. In the block the top's stage registers launch these
bits at about the slice's mean arrival (252 ps against slice means of 259
to 267 ps at FF, in `whelk_atu routing`_, run e), so a larger minimum delay would
not be justified. The slice's setup margin stays at 1.3 ps.

The macro power is the specification's 2.5 mW per macro at each of four banks
and the SRAM model's activity. IR drop peaks at bank 2 on both nets.

Gate simulation
---------------

Runs 1 to 3 failed gatesim from two of three random start states, on the
synthesized and the final netlist alike::

    fail synth/test=workload: fails from seed1, seed3: %Error: atu_dir_queue.sv:67: Assertion failed in
      whelk_atu_tb.dut.u_dir_crossbar.g_queue[0].u_queue.fill_in_range: 'assert' failed.

The testbench judged outputs and armed assertions before the power-up reset
had reached the registers. It now judges nothing until that reset has acted,
and runs 4 and 5 pass gatesim from every start state.

Not checked
-----------

The SRAM timing views are typical only, so every path through a bank is an
estimate with a 10% derate. Bank power is the specification's 2.5 mW per
macro, and IR drop rests on it. Two of 19,192 compare points of the rtl check
(u_leaf.stage9_syndrome[0] and [1]) rest on 20,000 random cycles, not a proof.
Flat timing across the slice boundary is in `whelk_atu routing`_.

.. _atu_slice clock tree: atu_slice_clock_tree.rst
.. _atu_slice routing: atu_slice_route.rst
.. _atu_slice window count: atu_slice_window_count.rst
.. _whelk_atu routing: whelk_atu_route.rst
.. _whelk_atu sign-off: whelk_atu_signoff.rst
