Runs
====

One row per run that decided something. Timing is at SS with ideal clocks,
scan flops, clock gates, 5% derates and uncertainty, after timing-driven
global placement, repair of slew and load, and legalization. Nothing has been
routed yet, so overflow and DRC count are not available.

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
==================================  =============  ========  ========  =========  ========  =====  ===========================

.. _atu_slice first placement: atu_slice_first_placement.rst
.. _whelk_atu first placement: whelk_atu_first_placement.rst
