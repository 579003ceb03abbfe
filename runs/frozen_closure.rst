=========================================
Frozen design: hold at the register files
=========================================

The clean-clone sign-off of ad0c0aa missed one hold path at FF, 18.2 ps short at
``u_track_store.u_ram[1]/wdata_in[59]`` against the register file's 50 ps hold. Reading every
register-file input of that layout at FF (``make macro-hold``, which reruns sign-off's own FF
timing inputs) showed that the miss was the edge of a whole bus, not a stray path.

.. code-block:: text

   FF, func: 1010 register-file inputs timed (130 tied or unclocked), 20 worst by hold slack
   endpoint                                 slack ps   launch clk  capture clk
   u_track_store.u_ram[1]/wdata_in[59]         -18.2        144.0        179.9
   u_track_store.u_ram[1]/wdata_in[47]           2.0        147.6        179.9
   u_track_store.u_ram[0]/wdata_in[40]           6.5        147.2        175.7
   u_layer_store.u_ram[0]/waddr_in[5]            7.5        153.7        180.5
   ...
   inputs under 10 ps of hold slack: 6
   inputs under 20 ps of hold slack: 128
   inputs under 30 ps of hold slack: 394

Cause
=====

The register files' clock pins are taken off the tree before it is built and hung on it
afterwards, each on a twin of its nearest leaf buffer. That clocked them with the free-running
flops, at about 176 to 181 ps at FF. Their write data comes mostly from flops behind clock gates,
whose branches the tree builder had balanced about 35 ps earlier (144 to 154 ps). Every write
path thus started 35 ps behind, and the hold buffers that the flow put in to cover it were left
exact by the repair margin. The second slew repair of ad0c0aa then moved cells after the last hold
repair, which tipped one of them over.

The same layout had 317 ps of setup to spare into the register files at SS, and 190 ps of hold
out of them at FF, so their clock could come earlier without cost.

Fixes
=====

- ``flow/clock.tcl`` hangs each register file's buffer one level above the nearest leaf, on the
  net that drives the leaf's own driver, so the register files are clocked one buffer stage
  ahead of the flops around them.
- ``flow/macro_hold.tcl`` gives the register files' clock pins 10 ps more hold uncertainty during
  the flow's hold repairs (after the tree, and in the global-route step), on top of the repair's
  15 ps margin, because their Liberty view is typical only. It is removed after each repair, so
  that no SDC written by the flow and no sign-off check carries it.
- ``flow/route.tcl`` repairs setup and hold again after its second slew repair.

Closing run
===========

Commit 4119995 was cloned into an empty folder beside the locked limits and built with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The layout met every check, but sign-off
reported FAIL because the pending row of the old hold miss no longer matched a failure:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 183 s
           fail pending/hold/*/FF: nothing fails under the pending row cessnock_rrd:slack:hold/*/FF: remove the row

The row was removed (c1b6fb2), and c1b6fb2 was cloned and built the same way. The flow's inputs
of the two commits are the same, and so was the layout.

The clean-clone ``make signoff`` of c1b6fb2 took about two hours to the end of its own checks, with
other jobs on the machine (detailed route 71 minutes, 21 GB, 0 violations after its seventh pass). Sign-off and every
one of the project's own checks passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cessnock_rrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   RESET XCHECK PASS
   PASS  50383 cells against the planned 50000 (within 10%)
   PASS  stub bus: 513 of 513 outputs are their input after exactly 2 flops, uninverted
   PASS  SLVT share 6.7% of 58783 cells (at most 32%)

The whole summary is in ``runs/excerpts/signoff_summary_c1b6fb2.txt``, the worst setup and hold
paths in ``worst_setup_ss_c1b6fb2.txt`` and ``worst_hold_ff_c1b6fb2.txt`` beside it, and the
figures in ``runs/signoff.csv``. The sign-off figures of 4119995 and c1b6fb2 are the same to the
last digit, and so is the layout picture drawn from their GDS. The kit ECO that ``make signoff``
runs next was stopped in this run, since the same ECO was already running on the 4119995
database (``runs/eco_frozen.rst``).

The register-file inputs of the closing layout at FF:

.. code-block:: text

   FF, func: 1010 register-file inputs timed (130 tied or unclocked), 20 worst by hold slack
   endpoint                                 slack ps   launch clk  capture clk
   u_track_store.u_ram[0]/wdata_in[3]            9.8        146.0        155.2
   u_track_store.u_ram[0]/wdata_in[2]           12.4        146.0        155.2
   u_track_store.u_ram[0]/wdata_in[4]           13.0        146.0        155.2
   u_track_store.u_ram[0]/wdata_in[5]           21.1        145.8        155.2
   u_track_store.u_ram[0]/wdata_in[34]          23.4        149.7        155.2
   ...
   inputs under 10 ps of hold slack: 1
   inputs under 20 ps of hold slack: 3
   inputs under 30 ps of hold slack: 29

Both tables in full are in ``runs/excerpts/macro_hold_ff_ad0c0aa.txt`` and
``macro_hold_ff_c1b6fb2.txt``.

==============================  ====================  ====================
figure                          ad0c0aa               c1b6fb2
==============================  ====================  ====================
sign-off                        FAIL (hold)           PASS
setup slack, func SS            +36.0 ps              +14.2 ps
hold slack, worst (FF)          -18.2 ps              +9.8 ps
register-file inputs < 20 ps    128                   3
register-file inputs < 30 ps    394                   29
register-file clock, FF         176 to 181 ps         154 to 156 ps
static drop, worst rail         1.67%                 1.67%
DRC markers judged              0                     0
cell area                       8,879 um2             8,874 um2
power (estimate)                93.6 mW               93.6 mW
die area (goal 18,300-18,400)   18,349 um2            18,349 um2
==============================  ====================  ====================

Setup lost 21.8 ps at one endpoint. The worst path is the same in both runs, from the
``trk_ready`` port through its hold buffer and two BUFx24 of 53 and 74 loads to the track
output's skid buffer ``skid_data[4]``. Its last two gates are 17 ps slower in the new layout (the
AO21 drives 4.5 fF of routed wire where it drove 3.7 fF), which is a difference of routing, not
of the fixes. The next endpoints are at +42 ps.

The register files' hold is met, but three track-store write-data inputs keep only 9.8 to 13.0 ps
of the 25 ps that the flow repaired to on global-route estimates, and no hold buffer was put on
them. Why the estimate read them that much better was not looked into. The register files'
typical-only view is why a margin is kept there, so these three pins are listed as a weakness in
the README.
