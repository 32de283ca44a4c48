whelk_atu band rows (run h)
===========================

Run h takes the top's global-route overflow from 9 tracks after the first route and 7 after the
repair (release 1.1) to 0 and 0. It changes the top's floorplan and adds a stop to the global
route stage; the RTL and the slice are as in release 1.1. Every try below rebuilt the top from
its floorplan on the release 1.1 slice, and each figure is that of the global route stage:
overflow in tracks against the derated capacity after the first route and after the repair,
setup at SS and hold at FF after the repair. The release 1.2 record holds the routed result.

Where the last tracks came from
-------------------------------

The guides of the release 1.1 top were counted gcell by gcell. The horizontal edges of the lowest
seven gcell rows of the north strip (y = 119.1 to 124.8 um) were at or near their capacity along
most of the strip, from x = 30 to 310 um, while the rows above y = 148 um used one to three tracks
of about 17. Three kinds of wire met in those rows.

*Registers at the band floor.* Every register of a stage stood in the band's lowest rows, next to
the slice's pins. The write data broadcast to the four stages (133 bits), the two return chains
and the repair's buffers on them then ran along the same rows: 60% of the horizontal wire there
belonged to nets whose pins lie more than 60 um apart, and one bit of the broadcast ran 228 um
in those rows. Stage 0's write data registers stood on average 27 um east of their slice pins,
so that 121 of their 133 wires to the pins also ran along the slice's edge.

*A cluster in the band rows.* The crossbar, the register file's fan-out and bank 1's logic
gathered in the band rows between stage 1's band and bank 1, across those buses.

*Rows under the banks.* No cell stands under a bank, but the rows there kept their rails and the
rails' vias up to every M5 strap. The overflow stood in the columns of those vias (x = 242.82 um
under bank 1), where the via stacks take M2 and M4 tracks from every row.

Two more causes showed once those were gone. Bank 0's pins faced west, away from the register
file and the crossbar, so its 64 read data wires crossed over bank 0 to registers 40 to 110 um
east of it. And cells that stood against bank 1's east edge sent their wires through the gcells
that the bank half covers, which have only M6 left.

Fixes
-----

==========================================================================  ======  ======  =====  =====
Try                                                                         First   After   Setup  Hold
                                                                            route   repair  (ps)   (ps)
==========================================================================  ======  ======  =====  =====
release 1.1                                                                 9       7       +29.2  +2.7
h1  command registers (op, address, write data) in the band's rows from     8       6       +21.0  +9.0
    10.8 um up, the other registers below
h2  command registers below 10.8 um, the others above                       6       3       +22.1  +3.1
h3  h1, and each bank's logic in a 6.48 um column beside its pins           22      16      +29.9  -0.1
h4  h2, and the same columns                                                21      13      +26.9  0.0
h5  h1, no other cells in the band rows                                     3       3       +25.8  -0.1
h6  h2, no other cells in the band rows                                     5       4       +28.0  +2.2
h7  h5, no rows under the banks                                             2       2       +13.2  +0.9
h8  h6, no rows under the banks                                             2       2       +24.6  +5.7
h9  h7, 2.16 um free beside each bank's back edge                           2       1       +22.3  -0.1
h10 h8, the same                                                            1       1       +27.7  +9.8
h11 h9, bank 0 mirrored so that its pins face east                          0       0       +27.1  +0.1
h12 h10, the same                                                           1       3       +25.1  +4.9
==========================================================================  ======  ======  =====  =====

The hold after the repair on the routes is the global route stage's; the ECO on the extracted
routes pads it to its margin, and h11 reads +11.1 ps at FF after the ECO. Try h11 is the new
floorplan. Its first route needs six rounds (1,361 edges over, then 362, 72, 29, 10, 7 and 0),
and the rip-up after the repair ends with none. The bank logic columns of h3 and h4 moved the
read data registers to their banks, but the data then crossed the banks after the registers in
place of before them, and the columns pulled the crossbar's wires apart.

Tries that did not help, on the release 1.1 floorplan:

* Global route with its round limit given (50), so that it does not end early: 9 and 7 as
  before; the rounds stopped at the same point.
* The nets of the seven edges ripped up and routed again, the others held, four times: 7 each
  time, on the same edges.
* Nets whose pins lie more than 60 um apart kept to M6 and M7: 511 tracks after the first route
  and 143 after the repair; kept to M4 to M7: 13 and 10. M6 alone cannot take the broadcast in
  the rows where it runs, and the router did not lift it into the empty rows above.

One more try, on h11, shows how much room is left: the command registers from 11.88 um up in
place of 10.8 um read 5 and 3 tracks, on three gcells that bank 0 and bank 1 half cover. The
margin of the new floorplan is therefore thin; the global route stage now stops the flow when
any overflow is left after the repair, so that no later change can reach detailed routing with
overflow unseen. Run on the release 1.1 top's clock tree database, the stage prints::

    global route overflow: 9 tracks after the first route, 7 after the repair

and fails with the error "7 tracks of global-route overflow after the repair"; on the release
1.2 floorplan it prints 0 and 0 and goes on.

Result
------

The release 1.2 run (`release 1.2 record`_) builds this floorplan from an empty build folder, and
its global route stage reads 0 tracks after the first route and 0 after the repair, exactly as
h11. The detailed route ends with no violations. Against release 1.1:

==============================  =============  =============
Top, sign-off                   release 1.1    release 1.2
==============================  =============  =============
Overflow, first route / repair  9 / 7 tracks   0 / 0 tracks
Setup at SS                     +28.2 ps       +24.8 ps
Hold at FF, func and shift      +10.1, +10.0   +9.7, +9.2 ps
Flat timing, setup and hold     +18.4, +9.6    +13.8, +9.6 ps
Routed wire                     363,651 um     367,660 um
Hold buffers                    1,220          1,053
Placed cells, top               13,025         12,653
==============================  =============  =============

The new floorplan costs 3.4 ps of the top's setup and 4.6 ps of flat setup, on the header
inputs, and 0.4 to 0.8 ps of hold, and it takes 167 hold buffers and 372 cells out of the top.
Slice 1's registers now see the clock 10 to 14 ps ahead of the other slices', so two of slice
1's boundary groups fall outside their budgets at SS (the release 1.2 record).

.. image:: whelk_atu_routed.png
   :width: 600

.. _release 1.2 record: release_1_2.rst
