======================================================
One clean checkout: frozen design and kit ECO together
======================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit b95715d, with
nothing built before it. Commit b95715d holds the design inputs of release 1.0 (commit 1ce6614):
the commits between them change only the README, documents and records. The one run built the
frozen design from synthesis to the filled GDS, signed it off with its own checks, ran the kit
ECO on that routed database, and signed the ECO off with its own checks. It ended with exit
status 0 after 13,690 s (3 h 48 min).

======================================  ===========  ==============================================
part                                    time         result
======================================  ===========  ==============================================
synthesis to the filled GDS             77 min       detailed route 52 min, no violation
``signoff run`` and own checks          18 min       ``SIGNOFF PASS cessnock_rrd: 28 passed``;
                                                     scan shift, reset X-check, targets and
                                                     floorplan: 0 failed
``eco-repair``                          3 min        2,387 cells to LVT, 254 split, 795 hold buffers
``eco-route``                           58 min       every signal net from its guides, detailed
                                                     route 53 min, no violation
``eco-post-route``                      49 min       6 wire buffers to BUFx2, 9 cells and 18 nets
                                                     changed, 15 nets routed again
``eco-final``                           4 min        final report, DEF, netlist and GDS
``eco-signoff``                         18 min       ``SIGNOFF PASS cessnock_rrd_eco: 29 passed``;
                                                     banned cells, macros, floorplan and SLVT
                                                     share, stub latency, scan shift: 0 failed
======================================  ===========  ==============================================

The times are the dates of the stage logs in the run's build. The sign-off summaries of both
levels are in ``runs/excerpts/end_to_end_b95715d.txt``.

Figures
=======

``--record`` wrote the figures of both levels into ``runs/signoff.csv``, and the file came out
unchanged: every recorded figure of this run equals that of the two runs that had signed off the
halves (the frozen design's clean clone of c1b6fb2 and the ECO's sign-off at 1583b35, recorded in
``runs/frozen_closure.rst`` and ``runs/eco_frozen.rst``).

.. code-block:: text

   cessnock_rrd      setup_slack_ns=0.014205 hold_slack_ns=0.009772 cell_area_um2=8873.7
                     power_mw=93.649 wire_length_um=3.8702e+05 synth_cells=50375
   cessnock_rrd_eco  setup_slack_ns=0.020989 hold_slack_ns=0.012829 cell_area_um2=8979.6
                     power_mw=93.976 wire_length_um=3.8838e+05 synth_cells=50375

Power and every path through a register file are estimates, since the register files have a
typical view only.

The layouts are the same as well. The final DEF of the frozen design and the ECO's final DEF and
netlist are identical, byte for byte, to those of the build in which the halves ran (compared by
MD5). The ECO's GDS has the same size and the same content once the dates of the library and
of its 189 structures are blanked. ``scripts/eco_changes.py`` on the two DEFs prints the lines of
``runs/excerpts/eco_changes_1583b35.txt`` unchanged: 1,059 cells added, 2,389 Vt swaps,
3 resized, 149 moved.

The flow therefore repeats exactly at eight threads, and the figures and pictures recorded from
the two halves stand for this single run.

Release
=======

In the same checkout, after the run, ``make -j2 release NUM_CORES=7`` ran ``signoff run
--release`` on both configurations in 18 minutes: ``SIGNOFF PASS cessnock_rrd: 29 passed`` and
``SIGNOFF PASS cessnock_rrd_eco: 30 passed``, each with release true, nothing open and its
record check passed (17 of 17 items; ``runs/excerpts/release_b95715d.txt``, written by
``scripts/release_excerpt.py`` from the two reports).

Then ``make -j3 views`` and ``make check-views`` rebuilt the hand-off views from the ECO
database of this run and passed (``doc/views.rst``).

Not run
=======

- DRC ran on the 39 of 192 windows that sign-off draws by default; other seeds were not run.
- The route of kept wires with only the changed nets was not tried again; the ECO routes every
  signal net from its guides, as ``runs/eco_frozen.rst`` describes.
