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

Release 1.1 from one clean checkout
===================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit bdc2767, with
nothing built before it. Commit bdc2767 holds the design inputs of release 1.1 (commit 1194802):
the commits between them change only documents, records and one comment in ``flow/config.mk``.
The one run built the frozen design, signed it off with its own checks, ran the minimal kit ECO
(``make eco``: swaps, held route, post-route repair, route fix, final) on that routed database,
and signed the ECO off with its own checks. It ended with exit status 0 after 13,396 s
(3 h 43 min).

======================================  ===========  ==============================================
part                                    time         result
======================================  ===========  ==============================================
synthesis to the filled GDS             62 min       detailed route 42 min, no violation
``signoff run`` and own checks          18 min       ``SIGNOFF PASS cessnock_rrd: 27 passed``;
                                                     scan shift, reset X-check, targets and
                                                     floorplan: 0 failed
``eco-swap``                            2 min        Vt swaps and split gates of the kit update
``eco-route``                           77 min       1,178 nets in the held route: 25 violations
                                                     after round 1 (51 min), 0 after round 2 on
                                                     the 44 nets they named (26 min)
``eco-post-route``                      26 min       7 cells, 14 nets changed; 68 nets routed
                                                     again, 0 violations
``eco-route-fix``                       24 min       the two listed nets routed again, 16 then 0
                                                     violations
``eco-final``                           2 min        final report, DEF, netlist and GDS
``eco-signoff``                         12 min       ``SIGNOFF PASS cessnock_rrd_eco: 28 passed``;
                                                     banned cells, macros, floorplan and SLVT
                                                     share, stub latency, scan shift: 0 failed
======================================  ===========  ==============================================

The times are the dates of the stage logs in the run's build. The sign-off summaries of both
levels are in ``runs/excerpts/end_to_end_bdc2767.txt``. The clone lay outside the project's
workspace, so sign-off's lock check had no locked copy beside it and was not applicable in both
runs; ``signoff lock`` in the project itself passes (8 locked files unchanged, no pending row).

The router's violation counts after each iteration were those of the run that release 1.1
records (1,794, 108, 62, 31, 31, 25, 25 in round 1; 283, 6, 2, 0 in round 2; 376, 16, 2, 0 after
the post-route repair; 16, 0 in the route fix), and after the route fix of the net pair in
``eco/route_fix_nets.txt`` sign-off's routing check was clean. ``--record`` left ``runs/signoff.csv`` unchanged: every
figure of both levels equals the recorded one, among them setup +14.2 ps and hold +9.8 ps for the
frozen design, and for the ECO setup +17.8 ps at SS, hold +11.8 ps at FF, 8,898.1 um2, 93.946 mW
(an estimate) and 3.8744e+05 um of wire. Sign-off's frozen check counted 261 cells added, 0 removed,
2,658 resized, 147 moved and 1,248 nets rerouted, with its goals met (at most 263 and 1,309).
``scripts/eco_changes.py`` on the two DEFs printed the lines of
``runs/excerpts/eco_minimal_changes_3716c6b.txt`` unchanged (58,310 kept nets with their wires
unchanged, 988 rewired). The builds of the earlier runs were not kept, so the DEFs were not
compared byte for byte.

In the same checkout, after the run, with the checkout moved to commit 70a08d8 (documents and a
report script only), ``make -j2 release NUM_CORES=7`` ran ``signoff run --release`` on both
configurations in 12 minutes: ``SIGNOFF PASS cessnock_rrd: 28 passed`` and ``SIGNOFF PASS
cessnock_rrd_eco: 29 passed``, each with release true, nothing open, lock not applicable (as
above) and its record check passed (17 of 17 items; ``runs/excerpts/release_70a08d8.txt``,
written by ``scripts/release_excerpt.py`` from the two reports).

Then ``make -j3 views`` and ``make check-views`` rebuilt the hand-off views from the ECO database
of this run in 3 minutes and passed: 44 PASS lines, no FAIL, and the summary lines of the minimal
ECO's views in ``doc/views.rst`` unchanged.
