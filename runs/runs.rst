Runs
====

One row per run that decided something. Placed rows give timing at SS with
ideal clocks, scan flops, clock gates, 5% derates and uncertainty, after
timing-driven global placement, repair of slew and load, and legalization.
Nothing is routed there, so overflow and DRC count are not available. The
clock tree row gives the stage's own timing on estimated wires.

Routed rows give the sign-off command's timing, setup at SS and hold at FF
with extracted parasitics and the built tree, and the row marked final gives
the flow's own timing after extraction. Overflow is that left after global
route, and DRC counts the violations of the router and of the DRC deck.

The finish rows of release 1.5 give the fixed top's own timing after extraction, from the metal
fix's development tries.

``runs/signoff.csv`` holds the figures that the sign-off command records with ``--record``, one
row a configuration and figure, replaced by each recorded run of that configuration. The
atu_slice and whelk_atu rows come from release 1.7's release run, and the whelk_atu_eco rows from
release 1.5's run of the fixed top; the rows that earlier releases recorded under those names
were replaced then, and their figures are in their records.

==================================  =============  ========  ========  =========  ========  =====  ===========================
Run                                 Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area
==================================  =============  ========  ========  =========  ========  =====  ===========================
`atu_slice first placement`_ (a)    7_place        -22.6     -62.4     +6.2       n/a       n/a    110.16 x 106.38 um, 57.0%
`atu_slice first placement`_ (b)    7_place        -18.0     -53.2     +7.3       n/a       n/a    115.24 x 110.97 um, 52.1%
`atu_slice first placement`_ (c)    7_place        -40.7     -333.0    +5.4       n/a       n/a    122.69 x 118.26 um, 52.0%
`whelk_atu first placement`_ (a)    7_place        -189.4    -2074     +40.0      n/a       n/a    510.08 x 174.69 um, 64%
`whelk_atu first placement`_ (b)    7_place        -424.8    not kept  not kept   n/a       n/a    510.08 x 174.69 um, 64%
`whelk_atu first placement`_ (c)    7_place        -94.6     -375.1    not kept   n/a       n/a    510.08 x 174.69 um, 64%
`whelk_atu first placement`_ (d)    7_place        -94.3     -379.0    +17.1      n/a       n/a    539.57 x 181.98 um, 65%
`whelk_atu first placement`_ (e)    7_place        -28.9     -97.0     +18.2      n/a       n/a    539.57 x 181.98 um, 65%
`atu_slice sign-off`_ (1)           sign-off       -4.6      -7.9      +4.9       0         0      122.69 x 118.26 um, 51.8%
`atu_slice sign-off`_ (2)           sign-off       +8.9      0         +9.6       0         0      119.29 x 115.02 um, 54.2%
`atu_slice clock tree`_             8_cts          +5.9      0         +10.0      n/a       n/a    119.29 x 115.02 um
`atu_slice routing`_                final          -1.5      -1.8      +9.2       0         0      119.29 x 115.02 um
`atu_slice sign-off`_ (3)           sign-off       +4.6      0         +8.6       0         0      119.29 x 115.02 um, 54.9%
`atu_slice sign-off`_ (4)           sign-off       +4.6      0         +8.6       0         0      119.29 x 115.02 um, 54.9%
`atu_slice window count`_ (19)      final          +6.0      0         +4.8       5         0      119.29 x 115.02 um, 51.9%
`atu_slice window count`_ (18)      final          +2.2      0         +10.1      1         0      118.04 x 113.67 um, 52.1%
`atu_slice sign-off`_ (5)           sign-off       +1.3      0         +9.8       1         0      118.04 x 113.67 um, 54.1%
`atu_slice sign-off`_ (6)           sign-off       +1.3      0         +9.8       1         0      118.04 x 113.67 um, 54.1%
`whelk_atu routing`_ (a)            global route   n/a       n/a       n/a        804       n/a    525.80 x 178.74 um, 65%
`whelk_atu routing`_ (b)            global route   -436.7    -19650    +4.3       1214      0      525.80 x 178.74 um, 65%
`whelk_atu routing`_ (c)            final          +23.6     0         +6.9       986       0      525.80 x 178.74 um, 65%
`whelk_atu routing`_ (d)            sign-off       +21.5     0         +6.7       986       0      525.80 x 178.74 um, 65%
`whelk_atu routing`_ (e)            final          +26.4     0         +4.2       1162      0      521.96 x 177.39 um
`whelk_atu routing`_ (e, 0.50)      global route   -17.8     -19.4     +0.9       558       n/a    521.96 x 177.39 um
`whelk_atu sign-off`_ (2)           sign-off       +23.6     0         +4.6       1162      0      521.96 x 177.39 um, 64.6%
`whelk_atu sign-off`_ (3)           sign-off       +23.6     0         +4.6       1162      0      521.96 x 177.39 um, 64.6%
`atu_slice clock tree`_ (j)         8_cts          +9.8      0         +10.0      n/a       n/a    118.04 x 113.67 um
`whelk_atu routing`_ (f0)           final          +15.2     0         +4.0       889       0      521.96 x 177.39 um
`whelk_atu routing`_ (f6)           final          +20.6     0         n/a        569       0      521.96 x 177.39 um
`release 1.0`_ (first attempt)      sign-off       +16.9     0         -1.5       544       0      521.96 x 177.39 um, 64.4%
`release 1.0`_, atu_slice           sign-off       +13.5     0         +9.6       0         0      118.04 x 113.67 um, 54.6%
`release 1.0`_, whelk_atu           sign-off       +16.9     0         +0.2       544       0      521.96 x 177.39 um, 64.4%
`whelk_atu north strip`_ (g1)       global route   n/a       n/a       n/a        449       n/a    521.96 x 177.39 um
`whelk_atu north strip`_ (g5)       global route   +9.2      0         +11.5      840       n/a    521.96 x 177.39 um
`whelk_atu north strip`_ (g7)       global route   +10.9     0         +0.8       359       n/a    521.96 x 177.39 um
`whelk_atu north strip`_ (g8)       global route   +2.3      0         +5.7       56        n/a    521.96 x 177.39 um
`whelk_atu north strip`_ (g15)      global route   +12.7     0         +12.8      48        n/a    521.96 x 177.39 um
`whelk_atu north strip`_ (g17)      global route   +11.0     0         +11.7      4         n/a    521.96 x 183.87 um
`whelk_atu north strip`_ (g24)      final          +22.4     0         +11.4      5         0      521.96 x 183.87 um
`release 1.1`_, atu_slice           sign-off       +12.7     0         +9.4       0         0      118.04 x 113.67 um, 54.6%
`release 1.1`_, whelk_atu           sign-off       +28.2     0         +10.0      9         0      521.96 x 183.87 um, 62.1%
`whelk_atu band rows`_ (h1)         global route   +21.0     0         +9.0       8         n/a    521.96 x 183.87 um
`whelk_atu band rows`_ (h2)         global route   +22.1     0         +3.1       6         n/a    521.96 x 183.87 um
`whelk_atu band rows`_ (h3)         global route   +29.9     0         -0.1       22        n/a    521.96 x 183.87 um
`whelk_atu band rows`_ (h5)         global route   +25.8     0         -0.1       3         n/a    521.96 x 183.87 um
`whelk_atu band rows`_ (h7)         global route   +13.2     0         +0.9       2         n/a    521.96 x 183.87 um
`whelk_atu band rows`_ (h10)        global route   +27.7     0         +9.8       1         n/a    521.96 x 183.87 um
`whelk_atu band rows`_ (h11)        global route   +27.1     0         +0.1       0         n/a    521.96 x 183.87 um
`release 1.2`_, atu_slice           sign-off       +12.7     0         +9.4       0         0      118.04 x 113.67 um, 54.6%
`release 1.2`_, whelk_atu           sign-off       +24.8     0         +9.2       0         0      521.96 x 183.87 um, 62.1%
`whelk_atu functional ECO`_ (b)     final          +15.5     0         n/a        n/a       0      521.96 x 183.87 um
`whelk_atu functional ECO`_ (d)     final          +4.5      0         n/a        n/a       0      521.96 x 183.87 um
`whelk_atu functional ECO`_ (f)     final          +14.1     0         +11.7      n/a       0      521.96 x 183.87 um
`release 1.3`_, atu_slice           sign-off       +12.7     0         +9.4       0         0      118.04 x 113.67 um, 54.6%
`release 1.3`_, whelk_atu_eco       sign-off       +21.5     0         +11.0      n/a       0      521.96 x 183.87 um
`release 1.4`_ (g1)                 global route   n/a       n/a       n/a        6         n/a    521.96 x 183.87 um
`release 1.4`_, atu_slice           sign-off       +8.7      0         +9.4       0         0      118.04 x 113.67 um, 54.9%
`release 1.4`_, whelk_atu           sign-off       +19.3     0         +7.6       0         0      521.96 x 183.87 um, 62.3%
`release 1.5`_ (e1)                 finish         -1223.2   n/a       +10.7      n/a       0      521.96 x 183.87 um
`release 1.5`_ (e6)                 finish         +21.8     0         +10.7      n/a       0      521.96 x 183.87 um
`release 1.5`_, atu_slice           sign-off       +8.7      0         +9.4       0         0      118.04 x 113.67 um, 54.9%
`release 1.5`_, whelk_atu_eco       sign-off       +16.5     0         +9.0       n/a       0      521.96 x 183.87 um, 62.3%
`release 1.6`_ (2293d8c), top       sign-off       +11.7     0         +10.3      0         0      521.96 x 183.87 um, 62.3%
`release 1.6`_, atu_slice           sign-off       +2.0      0         +9.5       0         0      118.04 x 113.67 um, 55.0%
`release 1.6`_, whelk_atu           sign-off       +11.7     0         +8.4       0         0      521.96 x 183.87 um, 62.3%
`release 1.7`_ (d2)                 global route   n/a       n/a       n/a        1         n/a    521.96 x 183.87 um
`release 1.7`_, atu_slice           sign-off       +2.0      0         +9.5       0         0      118.04 x 113.67 um, 55.0%
`release 1.7`_, whelk_atu           sign-off       +17.4     0         +7.4       0         0      521.96 x 183.87 um, 62.3%
==================================  =============  ========  ========  =========  ========  =====  ===========================

Tests that change no layout have records of their own: runs/round_robin.rst gives the directory
arbitration test, run on release 1.7's routed netlists.

.. _atu_slice first placement: atu_slice_first_placement.rst
.. _whelk_atu first placement: whelk_atu_first_placement.rst
.. _atu_slice sign-off: atu_slice_signoff.rst
.. _atu_slice routing: atu_slice_route.rst
.. _atu_slice clock tree: atu_slice_clock_tree.rst
.. _atu_slice window count: atu_slice_window_count.rst
.. _whelk_atu routing: whelk_atu_route.rst
.. _whelk_atu sign-off: whelk_atu_signoff.rst
.. _release 1.0: release_1_0.rst
.. _whelk_atu north strip: whelk_atu_north_strip.rst
.. _release 1.1: release_1_1.rst
.. _whelk_atu band rows: whelk_atu_band_rows.rst
.. _release 1.2: release_1_2.rst
.. _whelk_atu functional ECO: whelk_atu_eco.rst
.. _release 1.3: release_1_3.rst
.. _release 1.4: release_1_4.rst
.. _release 1.5: release_1_5.rst
.. _release 1.6: release_1_6.rst
.. _release 1.7: release_1_7.rst
