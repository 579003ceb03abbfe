=====================================
Whole sign-off from a clean checkout
=====================================

Commit ee6f1ad (the new power grid) was cloned into an empty folder and built with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: synthesis to the filled GDS in about 90
minutes (detailed route 59.7 minutes, 20.7 GB, no violation after its fifth iteration), then the
whole ``signoff run`` in 17 minutes and the project's own checks.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 191 s
           fail slew/func/FF: 6 pins over; worst _79646_/A2 0.324 ns (at most 0.32), _79612_/A2 0.324 ns (at most 0.32)
           fail slew/shift/FF: 6 pins over; worst _79646_/A2 0.324 ns (at most 0.32), _79612_/A2 0.324 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 194 s
   PASS  drc          3 of 3 items passed, 646 s
   PASS  ir           2 of 2 items passed, 737 s
   SIGNOFF FAIL cessnock_rrd (not signed off): 26 passed; failed: electrical

Every miss of the first whole sign-off is gone: the static drop is 1.67% on each rail (11.7 mV,
estimate), the deck finds no marker outside the rules that stock blocks break too, the shift-mode
hold path from ``rst_n`` is repaired, and no scan-enable pin is over its slew limit.

==========================  ====================  ====================
figure                      first routed run      ee6f1ad
==========================  ====================  ====================
setup slack, func SS        +95.7 ps              +39.6 ps
hold slack, worst (FF)      -6.3 ps (shift)       +10.5 ps
static drop VDD / VSS       4.96% / 3.26%         1.67% / 1.67%
DRC markers judged          52                    0
slew misses (FF)            53 pins               6 pins
cell area                   8,783 um2             8,781 um2
power (estimate)            93.4 mW               93.6 mW
==========================  ====================  ====================

The worst setup path now runs from the ``trk_ready`` port (625 ps of external delay) through a
BUFx24 of 126 loads to the track output's skid buffer. The lock check read N/A in the clone,
which has no locked limits beside it to compare.

Slew at the fast corner
=======================

The six pins are loads of one net in the road ingest, a buffered select that reaches
71 AOI21 gates over an area of about 27 x 14 um. Its driver, a BUFx10, switches in 21 ps. The
net carries 18.5 fF of wire and 67 to 77 fF of pins, so the far loads' slew comes from the wire's
resistance, which the global route's estimate had put under the flow's 256 ps target.

Two repairs on the routed database were tried and dropped:

- The driver was swapped to its SLVT twin in the final step, which keeps the wires. Five of the
  six pins stayed over (worst 321.4 ps), as the wire, not the driver, sets their slew.
- Three buffers from ``repair_design`` on the extracted nets, with an incremental detailed route
  of the 68 nets they touched: the router took the kept wires for obstacles of the rerouted ones
  and reported 1,156,908 violations 60% into its first pass, and was stopped.

The fix is a second slew repair at the end of the global-route step, at a 40% margin on the
global-route parasitics (``flow/route.tcl``). It is in the next run.

Second run, ad0c0aa
===================

Commit ad0c0aa, with the second slew repair, was built and signed off the same way from a fresh
clone (``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, 100 minutes in all while another
routing job shared the machine; detailed route 67 minutes). The repair found 266 nets over the
40% margin, inserted 381 buffers and resized 43 cells; legalization moved cells up to 24.6 um.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 143 s
   FAIL  slack        34 of 36 items passed, 145 s
           fail hold/func/FF: -0.018218 ns (at least 0), u_duplicate_remover.item_track[123]$_DFF_P_/QN to u_track_store.u_ram[1]/wdata_in[59]; 1 of 23762 endpoints miss, by 0.01822 ns in all
   SIGNOFF FAIL cessnock_rrd (not signed off): 26 passed; failed: slack

==========================  ====================  ====================
figure                      ee6f1ad               ad0c0aa
==========================  ====================  ====================
setup slack, func SS        +39.6 ps              +36.0 ps
hold slack, worst (FF)      +10.5 ps              -18.2 ps (1 path)
slew misses (FF)            6 pins                0
static drop, worst rail     1.67%                 1.67%
DRC markers judged          0                     0
cell area                   8,781 um2             8,879 um2
power (estimate)            93.6 mW               93.6 mW
==========================  ====================  ====================

The slew misses are gone. The one hold miss is a register-file data input, whose hold is 50 ps:
the path runs from a remover flop through the flow's hold buffer and an inverter, 18 ps short at
FF (``runs/excerpts/hold_miss_ram_ff.txt``). The second slew repair moved cells after the
stage's hold repair, and nothing repaired hold after it. ``flow/route.tcl`` now repairs setup and
hold again after its slew repair; that is not yet in a layout, and the miss stands in
``signoff/pending``. The figures of this run are recorded in ``runs/signoff.csv``.

Of the project's own checks after it, the scan shift (16 chains), the four-state reset
simulation and the cell count and stub latency passed. The floorplan check stopped with a Python
error on the routed DEF, whose wiring its net reader took for connections; the reader now reads
only the connections, and the check passes on that DEF (0 failed).

