atu_slice sign-off
==================

The routed slice was signed off three times with ``make signoff-slice``, each
a whole run of the sign-off command on the final DEF and GDS. The slice
configuration still names the placed DEF, so the make target runs a copy of
it that names ``build/atu_slice/final.def``. The last run passes every check
but gatesim::

    SIGNOFF FAIL atu_slice (not signed off): 26 passed; failed: gatesim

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

=============  ===========  ===========  ===========
Check          Run 1        Run 2        Run 3
=============  ===========  ===========  ===========
slack          fail         pass         pass
electrical     fail         pass         pass
bench          fail         fail         pass
coverage       error        error        pass
mutants        error        error        pass
gatesim        fail         fail         fail
power          error        pass         pass
ir             error        pass         pass
record         error        written      written
all others     pass         pass         pass
=============  ===========  ===========  ===========

Figures of run 3
----------------

=====================================  ================
Figure                                 Run 3
=====================================  ================
Setup slack, func, SS                  +4.6 ps
Hold slack, func, FF                   +8.6 ps
Hold slack, func, SS                   +32.7 ps
Mean clock latency, SS                 208 ps
Clock skew                             30.1 ps
Port register skew, SS                 18.5 ps (limit 55.6)
Clock slew at registers, TT            29.9 ps (limit 60)
Placed cells, without fill and taps    24,827
Utilization                            54.9%
Wire length                            200,201 um
Router and DRC deck violations         0 and 0
Power on the workload, TT              23.1 mW (20.2 mW in the banks)
Static IR drop, VDD and VSS            0.19% and 0.18% (limit 0.5%)
=====================================  ================

The worst setup path still starts at a configuration input
(cfg_wdata[129] to u_config.wdata[129]), and the worst hold path at FF ends
on a scan input (SI) in u_rewrite. The IR drop peaks next to the bank 0 clock
buffer on VDD and at bank 1 on VSS. The grid (M5 and M6 straps at a pitch of
4.32 um) meets the slice's 0.5% share, so no denser pitch was needed.

Open
----

gatesim fails on the synthesized netlist and on the final one alike, from two
of the three random start states, so the layout is not its cause::

    fail synth/test=workload: fails from seed1, seed3: %Error: atu_dir_queue.sv:67: Assertion failed in
      whelk_atu_tb.dut.u_dir_crossbar.g_queue[0].u_queue.fill_in_range: 'assert' failed.

The assertion fires at time 1000 of the bench, in the top's directory queue,
which the bench runs as RTL from the same random start. It looks like the fill
register being checked before any reset has reached it.

Not checked
-----------

The SRAM timing views are typical only, so every path through a bank is an
estimate with a 10% derate. Bank power is the specification's 2.5 mW per
macro, and IR drop rests on it. Flat timing of the top across the slice
boundary was not run here.

.. _atu_slice clock tree: atu_slice_clock_tree.rst
.. _atu_slice routing: atu_slice_route.rst
