atu_slice window count
======================

NUM_WINDOWS was set to 20 from placements of the RTL as it stood then, which
gave 97,588 placed instances (4 x 21,116 + 13,124). The RTL changes that
followed (the window offset sum split at bit 12, the shorter directory
response and egress ready paths, the error log's count from registered
reports) and the port buffers of the flow added about 1,000 cells to each
slice. A rebuild of both levels from an empty build folder at 20 windows
counted 101,291, which the cell check of the floorplan scripts refuses:

    cell-count: FAIL 101,291 placed cells (4 x 22,096 atu_slice + 12,907 whelk_atu), +4,291 against 97,000 (tolerance 1,100)

We placed the slice at 19 and 18 windows on the same outline, with the top's
placed count held at 12,907, and then at 18 windows on an outline sized for
52%.

==========================  ============  ============  ============  ============
Slice                       20 windows    19 windows    18 windows    18 windows
==========================  ============  ============  ============  ============
Outline (um)                119.286 x     119.286 x     119.286 x     118.044 x
                            115.02        115.02        115.02        113.67
Placed slice cells          22,096        21,396        20,878        20,831
Block (with the top)        101,291       98,491        96,419        96,344
Against 97,000              +4,291        +1,491        -581          -656
Utilization (floorplan      52.8%         51.9%         50.9%         52.1%
check)
Setup at SS after the       +4.8 ps       +6.0 ps       not routed    +2.2 ps
flow's extraction
==========================  ============  ============  ============  ============

The last column's block count uses the top as placed on that slice (13,020
cells). One window is 520 to 700 slice cells, so 18 windows is the nearest to
97,000, and NUM_WINDOWS is now 18. The outline keeps its aspect ratio, and
both sides are whole sites and rows. The floorplan check reads 52.1% (cells
3,875, taps 44 and macros 2,809 um2 over a core of 12,922 um2). The top's die
follows from the slice's abstract and is now 521.964 x 177.39 um, with 11.988
um channels.

.. image:: atu_slice_window_count.png
   :width: 400

The placed slice at 18 windows. The sign-off command's bench check passes at
18 windows (16 of 16 items), since the testbench and the reference model
read the window count from the package.

Not checked
-----------

The 19-window slice was routed only to compare its slack. The 20-window
rebuild had one whole sign-off run (run 4 in `atu_slice sign-off`_) before
the change.

.. _atu_slice sign-off: atu_slice_signoff.rst
