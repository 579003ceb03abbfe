=====================================
Power grid for the static drop limit
=====================================

The first whole sign-off read 4.96% of static drop on VDD and 3.26% on VSS, against 2.5% per
rail, and two DRC rules at the grid's stacked vias:

.. code-block:: text

   fail drop/VDD: 4.9606 % (at most 2.5), 34.7 mV at u_track_store.u_ram[1] (131.668, 78.24)
   fail drop/VSS: 3.2561 % (at most 2.5), 22.8 mV at u_layer_store.u_ram[0] (10.826, 23.952)
   fail rule/M6.W.2: 45 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Diagnosis
=========

Sign-off feeds each rail over its M9 pin straps and gives M8 and M9 0.401 ohm a square. The
per-instance voltages of its drop run (``ir/VDD.voltage.csv``), binned by 5 um, showed two
regions over the limit:

- The register files, at 17 to 35 mV. Each is fed by M5 straps of 0.12 um (3.9 ohm/um) every
  2.4 um, which met a same-rail M8 strap only every 21.6 um, so current ran up to 10.8 um along
  each strap.
- The rows above y = 96 um, at 28 to 34 mV along the whole north edge and worst at the stub
  stage-2 band and the stub output buffers in the west third. The top VDD strap on M8 lay at
  y = 95.2 um, 20 um below the core's top edge.

Both DRC rules came from the M5-to-M8 stacked vias. Their arrays filled the 1.6 um height of the
M8 strap with up to 21 rows, so the M6 landing pad stood 1.54 um tall against the 0.64 um that M6
allows across its direction. Where the V7 array had one row more than the V6 array below it, the
end cuts of V7 lay outside the M7 pad. The grid generator had also repaired the channel of rows
between the two track-store macros with M8 pieces 0.2 um tall, whose via stacks had three V7 rows
over two V6 rows.

Fix
===

``flow/pdn.tcl`` and ``flow/floorplan.tcl``:

- M8 and M9 straps every 10.8 um for each rail (were 21.6), the two rails evenly interleaved.
- Core M5 straps every 5.4 um for each rail (were 10.8), so no cell is more than 2.7 um of M1
  and M2 rail from one.
- Register-file M5 straps every 1.2 um for each rail (were 2.4), clear of the macro edges.
- M5-to-M8 via stacks limited to six rows of cuts: the M6 pad is 0.44 um tall, and the V5, V6
  and V7 arrays have the same rows.
- The track-store macros stand one row-rounded pair of halos apart (2.04 um), so no rows and no
  repaired channel lie between them.

Trial on the routed database of a9f1411, with only the grid replaced (``signoff run --only ir``):

=======================================  =========  =========
grid                                     VDD        VSS
=======================================  =========  =========
first routed run                         4.96%      3.26%
M8/M9 at 10.8 um, macro M5 at 1.2 um     2.50%      1.54%
and core M5 at 5.4 um                    1.77%      1.15%
=======================================  =========  =========

With the M8 mesh alone the north rows still read 17.5 mV, which the denser core M5 brought down.
Every figure rests on the register files' powers from the specification and their typical
Liberty, so each is an estimate.
