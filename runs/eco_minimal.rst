===============================
Minimal kit ECO
===============================

The ECO of release 1.0 (``runs/eco_frozen.rst``) repaired timing before routing on estimated
parasitics, added 795 hold buffers at endpoints that sign-off passed, and then routed every
signal net again from its guides because a route that kept the other wires stopped with
DRT-1231. The minimal ECO keeps the frozen routing wherever the kit update does not touch it:

- ``make eco-swap`` (``eco/kit_update.tcl``): the 2,387 Vt swaps of release 1.0, made before the
  incremental global route, and the 254 three-group splits inside it, with no timing repair. A Vt
  swap keeps the cell's layout and pins, so its wires stay. Only the split gates and their
  inverters are legalized; their nets lose their wires.
- ``make eco-route`` (``eco/kit_update_route.tcl``): a detailed route of the nets without wires in
  a session of its own, every other wire held there as a special wire that the router cannot move
  (below, Kept wires held as special wires). Earlier versions routed in the ECO's own session
  (below, DRT-1231 and Kept wires held fixed).
- ``make eco-post-route`` (``eco/post_route.tcl``): repair on the routed ECO's own extraction, in
  the order that changes least: Vt swaps (before the incremental global route), then design-rule
  repair, Vt swaps with sizing, buffering only if setup is still short, and hold buffers only
  under a margin that is measured below; then the route of what repair changed, every other wire
  held in the same way.
- ``make eco-route-fix`` (``eco/route_fix.tcl``): the nets of the one violation that sign-off's
  routing check found after the held route are routed again, every other wire held.
- ``make eco-final`` and ``make eco-signoff`` as before.

Release 1.1 is the ECO of the sign-off run at 3716c6b (below, Route fix and sign-off at 3716c6b,
and Against release 1.0). The sections between record the runs and attempts before it.

Runs
====

Both runs started from the frozen database that ``make final NUM_CORES=8`` built on a fresh clone
of commit 6301772 in 65 minutes; ``signoff run signoff/cessnock_rrd.toml`` on that build gave
``SIGNOFF PASS cessnock_rrd: 29 passed`` with the recorded figures.

The development run (steps at commit bacc841, in a copy of that build) found both causes below.
Its sign-off passed, but 7,862 nets had lost their wires before its route instead of 924, and
6,990 nets were rewired.

The sign-off run is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the clone itself, with
its checkout moved to commit a347079, which changes no input of the frozen design, so no frozen
stage was redone. It signed the frozen design off again, ran the ECO and signed it off, with
eight threads:

==================  ==========  ==========================================================
step                time        what it did
==================  ==========  ==========================================================
frozen part         16 min      the flow's final report again, ``SIGNOFF PASS cessnock_rrd:
                                28 passed`` and the own checks
``eco-swap``        2 min       extraction of the start, swaps and splits, 924 nets unrouted
``eco-route``       36 min      94 more nets unrouted, detailed route with every other wire
``eco-post-route``  32 min      extraction, repair on the routed extraction, 50 more nets, route
``eco-final``       3 min       the flow's final report, DEF, netlist and GDS
``eco-signoff``     13 min      ``signoff run signoff/cessnock_rrd_eco.toml --record`` and
                                own checks
==================  ==========  ==========================================================

``make signoff`` at a347079 stopped in ``eco-post-route``: that commit had moved the post-route
repair's Vt swaps before the incremental global route, and ``repair_timing`` then crashed with a
segmentation fault in the global router's callback (``grt::GlobalRouter::addDirtyNet``, called
from ``dbInst::swapMaster``). Commit 9200358 puts the repair back inside the incremental global
route, as in the development run, and ``make eco-post-route``, ``make eco-final`` and ``make
eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` continued in the same checkout from the routed ECO
database. The times are the dates of the stage logs. Release 1.0's ECO took 3, 58, 49 and 4
minutes for its four steps in the clean checkout of b95715d (``runs/end_to_end.rst``); most of
each route's time is the router's whole-die passes.

Swaps
=====

.. code-block:: text

   frozen layout, new extraction: slow max worst slack 2.7 ps, total negative 0.0 ps
   frozen layout, new extraction: fast min worst slack 9.8 ps, total negative 0.0 ps
   kit update: 2387 cells moved to LVT, 254 three-group cells split into a gate and an inverter.
   after the swaps (new nets estimated): slow max worst slack -30.7 ps, total negative -667.2 ps
   after the swaps (new nets estimated): fast min worst slack 9.8 ps, total negative 0.0 ps
   kit update: 508 cells new, resized or moved; 1178 nets changed, 924 of them lose their wires.
   after the incremental global route: 1178 signal nets without wires.

Hold is unchanged by the swaps, and the setup that they cost is left to the repair on the routed
extraction.

In the development run the Vt swaps were made inside the incremental global route, like the
splits. A DEF of its swapped database had 7,862 nets without wires that the frozen DEF had routed,
and not only the 924 that the script had unrouted: the global router removes the wires of every
net of a cell whose master changes while it is in incremental mode. In a session of its own on
the frozen database, 200 Vt swaps inside ``global_route -start_incremental`` and
``-end_incremental`` left 259 nets without wires, and the same swaps made before
``-start_incremental`` left none. The Vt swaps, and the post-route repair's own Vt swaps, now come
before the incremental global route; the count of unwired nets after each incremental global
route is in the stage's log.

DRT-1231
========

The development run's first route of the changed nets, with every other wire kept, stopped in its
third pass, on the same pin as one of release 1.0's stops:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8174.
   [INFO DRT-0199]   Number of violations = 743.
   [ERROR DRT-1231] Pin u_duplicate_remover.g_entry\[7\].entry_ids\[49\]$_DFF_P_/SI does not have access point
   [INFO FLW-0959] u_duplicate_remover.g_entry\[7\].entry_ids\[49\]$_DFF_P_/SI: cell SDFHx1_ASAP7_75t_L
                   at 80352,79650 MX, pin access index 2, 1 preferred access points in the database,
                   net net10743 with wires

What was read and run to find the cause:

- The access points. The database holds the frozen route's pin access for every cell
  (58,637 cells with an index, and the 254 new inverters without). A ``pin_access`` run on the
  swapped database with all signal wires attached and one with all 51,419 signal wires detached
  gave the same 13,126 access points (98 planar, 11,002 by via, no pin without one), and the pin's
  preferred access point was the frozen route's (513, 153 on M1, 80865, 79767 in the block). The
  access points were therefore computed in the session, and the kept wires do not change them.
- The kept wire. In the frozen DEF, ``net10743`` reaches the SI pin only on M2: ``M2 ( 80937
  79803 0 ) ( 80940 * )`` and ``M2 ( 80940 79803 0 ) ( 81081 * )``. The SI pin of SDFHx1 has an
  M2 shape from x = 0.467 to 0.590 um, 80819 to 80942 in the block, and the gcell grid has a line
  every 570 nm, one at x = 80940. The wire leaves the pin's access at 80937 and is split at 80940,
  on the gcell line, 2 nm inside the pin's metal.
- The router's source (OpenROAD's detailed router, as published). In search and repair, a worker
  finds the pins of a net that it rips up through the ends of the net's wires inside its box, and
  then keeps only those of the pin's access points that lie in its box
  (``FlexDRWorker::initNet_term_helper``); with none left it stops with DRT-1231. Worker boxes are
  whole gcells. A box that starts at x = 80940 holds the wire's end on the pin and none of its
  access points.
- OpenROAD's own incremental detailed route after a repair (ORFS's route step, after antenna
  repair) runs in the session that routed the block, on the router's wires in memory, not on wires
  read back from a database. Whether those wires carry the same split at the gcell line was not
  checked.

The same configuration stands on 96 nets of the frozen database (33 SE, 9 SI and 8 D pins among
the first 50 listed; release 1.0's other stop, ``u_ranker.g_queue\[2\].entry\[9\]$_DFF_P_/SE``,
is among them): the SE, SI and D pins of the scan flops have M2 shapes up to 1 um long. Which boxes
the router opens depends on where its violations are, so the stop moves with the change.

The fix removes the cause: before each detailed route, ``pins_reached_across_gcells`` in
``eco/common.tcl`` decodes every wired net and unroutes those whose wire touches one pin at points
that a gcell line parts (a point on the line counts on both sides). The router's own new wires of
those nets come back in the same shape, so the check runs before every detailed route. The
development run's second route then ran through (90 nets, 9,215, 968, 679, 15, 1 and 0
violations), and so did every route since; the full route from the guides was not needed. The
route with kept wires held as special wires (below) routes no kept net, so this unrouting was
taken out with it at ca29f5c.

In the sign-off run:

.. code-block:: text

   [INFO FLW-0964] after the incremental global route: 1178 signal nets without wires.
   [INFO FLW-0963] 94 kept nets touch a pin on both sides of a gcell line.
   [INFO DRT-0199]   Number of violations = 3275 / 709 / 620 / 18 / 0       (31 minutes)

Kept wires held fixed
=====================

Sign-off's ``nets_rerouted`` counts the new nets and the kept nets whose wire geometry changed:
in the run at 9200358, 263 new nets and 1,390 kept nets whose wire points differ between the start
and final DEFs make 1,653, against sign-off's 1,655 (``eco_changes.py`` compares each net's DEF text and
counts 1,413; what differs in the text of the other 23 was not read). The ECO had unrouted
1,127 kept nets, so the router rewired at least 263 more that it had not been asked to route: in
search and repair it rips up every net in a worker's box that is not fixed, kept or not.

The router holds a net fixed if the first path of its wire is of type FIXED (it then never rips it
up, and with fixed nets in the design it searches in incremental rip-up mode instead of ripping up
all). ``hold_kept_wires`` in ``eco/common.tcl`` gives every kept wire that type before each
detailed route, and ``release_wires`` gives back ROUTED. ``set_wire_type`` decodes the wire and
encodes it again with the new path type, and stops with an error if the new encoding differs from
the old in any word but the paths' type bits. It was seen to fail once: with the encoder made to
shift each point by 1 nm, it stopped with ``set_wire_type: the wire of net10743 changed in more
than its type``.

Three attempts at a route that keeps the other wires, each on the placed ECO database of the
sign-off run at 9200358, with seven threads:

======  ==================================================  ========================================
trial   what was held and released                          violations after each iteration
======  ==================================================  ========================================
A       every kept net fixed to the end, no unrouting of    1,665, 103, 74, 39, 34, 34: stopped by
        nets across gcell lines                             hand, no DRT-1231
B       every kept net fixed for iterations 0 to 3; then    1,665, 103, 74, 39; then 78 for three
        the 63 kept nets that the 39 violations name        iterations: stopped by hand
        released
C       as B, and released also every fixed net with a      1,665, 103, 74, 39; then 157, 102, 93:
        segment or via within 0.5 um of a violation, on     stopped by hand at the session's end,
        its layer or the next (544 nets of 607 listed; 6    still falling
        of them lost their wires as nets across a gcell
        line)
======  ==================================================  ========================================

Of trial B's 39 violations after four iterations, 29 were shorts, 9 end-of-line keep-outs and one
a metal spacing; 38 were on M2, and 28 involved a new inverter net (``_kit_n``). A fixed wire
cannot move out of the way, and the named nets alone were too few for the router to make room.
The committed route (``eco_route_once``) is trial C with two more steps: the second round ends
after iteration 7, and if violations remain every kept net is released and the router runs to its
own end, as the route did before kept wires were held (``FLW-0968`` in the log).

Repair on the routed extraction
===============================

In the sign-off run:

.. code-block:: text

   routed ECO, new extraction: slow max worst slack -46.4 ps, total negative -575.0 ps
   routed ECO, new extraction: fast min worst slack 9.8 ps, total negative 0.0 ps
   Inserted 6 buffers in 9 nets.                                    (repair_design)
   Found 53 endpoints with setup violations.  Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   after Vt swaps: slow max worst slack 15.4 ps, total negative 0.0 ps
   Repair move sequence: VTSwapSpeed SizeUpMove  ...  No setup violations found
   Found 3 endpoints with hold violations.  Inserted 3 hold buffers.
   after routed repair (changed nets estimated): fast min worst slack 10.9 ps, total negative 0.0 ps
   routed repair: 9 cells new, resized or moved; 18 nets changed, 9 of them lose their wires.
   after the incremental global route: 68 signal nets without wires.
   [INFO FLW-0963] 50 kept nets touch a pin on both sides of a gcell line.
   [INFO DRT-0199]   Number of violations = 1271 / 404 / 342 / 6 / 0

Eighteen Vt swaps in place closed the 53 setup endpoints (the worst a ranker clock-gate enable at
-46.4 ps) to the stage's 10 ps margin, and sizing and buffering were not needed. The incremental
global route removed the wires of the swapped cells' nets, which are among the 68 unwired nets.
The three hold buffers are at the track store's write-data inputs, which keep the register files'
10 ps on top of the hold margin (``flow/macro_hold.tcl``). The development run had made 9 Vt
swaps and the same 6 slew buffers and 3 hold buffers.

Hold margin
===========

The post-route stage repairs hold only below 4 ps on its own extraction, which uses sign-off's
rules. The stage writes every hold endpoint's slack at FF after its repair
(``write_hold_slacks``), and ``scripts/hold_margin.py`` compares them with sign-off's FF slacks
of the same endpoints (``timing/func/FF/sta.tsv``). In the development run:

.. code-block:: text

   endpoints below 30 ps at sign-off: 7322, of which 7322 are in the session's file
   session minus sign-off: least -5.51 ps, median -1.10 ps, largest +3.90 ps
   largest at u_ranker.list_word[3][88]$_DFF_P_/SI: session 30.15 ps, sign-off 26.24 ps
   worst hold: session 11.10 ps, sign-off 11.44 ps
   margin that covers every compared endpoint: 4.0 ps

Below 15 ps at sign-off (110 endpoints) the session read at most 0.36 ps better. The largest
difference, +3.9 ps, is covered by the 4 ps margin, so the margin stays. In the sign-off run the largest difference was +7.55 ps, at the same SI pin (session 30.09 ps,
sign-off 22.54 ps, whose net the post-route route rewired), and below 15 ps at most +0.26 ps; the
margin that covers every endpoint below 30 ps would be 7.6 ps. The stage still uses 4 ps, which
is less than that; a run at 8 ps was not made.

Part of those differences was the session's own: ``read_timing`` in ``eco/common.tcl`` read the
SPEF once with both corners loaded, so the fast corner was timed with the slow corner's
parasitics. On the final database of the sign-off run at 9200358, ``hold_margin.py`` gave session
minus sign-off from -5.78 to +1.76 ps with one read, and from -0.15 to +0.74 ps (median 0.00 ps,
worst hold 11.15 ps in both) with ``read_spef -corner`` for each corner, which the script now does.
What remains is what the route after the repair changes. The
script exits with an error on a malformed line in either file and on fewer than 20 compared
endpoints; it was run once on a malformed file and failed.

Sign-off and goals
==================

``make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 9200358 gave ``SIGNOFF OPEN
cessnock_rrd_eco (not signed off): 28 passed; open: goals``: every check passed except the goal on
rerouted nets, which stands in signoff/pending (its reason text still gave the development run's
6,990). Every own check passed: no banned instance of 257,847 in the DEF, the eight macros
unchanged, the floorplan check with an SLVT share of 2.6% of 59,046 cells, the stub bus at two
flops on all 513 bits, and the scan shift through all 16 chains. ``--record`` wrote the ECO's
rows of ``runs/signoff.csv``. The summary and the change count are in ``runs/excerpts/``
(``eco_minimal_*_9200358.txt``). The development run's sign-off, before the goals were written,
gave ``SIGNOFF PASS cessnock_rrd_eco: 30 passed``.

The ECO's own goals in ``signoff/cessnock_rrd_eco.toml`` bound sign-off's figures. They were
derived from the development run's counts, before the sign-off run:

- ``cells_added`` at most 263: the 254 split inverters, and the six slew buffers and three hold
  buffers that the new extraction needed.
- ``nets_rerouted`` at most 1,074: the 924 kept nets that the swaps unroute, the 9 of the
  post-route repair, and the 90 and 51 nets that lost their wires before each route because they
  touch a pin across a gcell line.
- ``cell_area_um2`` at most 8,979.56 and ``power_mw`` at most 93.9759, release 1.0's ECO.

Measured in the sign-off run: 263 cells added, 8,898.3 um2 and 93.943 mW (estimate), all within
their goals, and 1,655 nets rerouted, over the bound. Counted from the sign-off run's own logs,
the ECO unrouted 924 + 94 kept nets before the route and 59 + 50 before the post-route route,
1,127 in all; the bound of 1,074 came from the development run, and sign-off's 1,655 exceeds
both. ``scripts/eco_changes.py`` on the start and final DEFs counts 1,413 kept nets whose wiring
text changed and 57,885 unchanged, so the router rewired at least 286 kept nets that the ECO had
not unrouted, around the violations that the first routes of the changed nets make (3,275 after
the route's first pass). Sign-off counts 242 more than the DEF text does; how it compares wires
was not read.

.. code-block:: text

   cells (fill, decap and taps left out): 58791 at the start, 59054 after the ECO
   added: 263 (254 INV, 6 BUF, 3 HB4)
   removed: 0
   same cell in another Vt: 2403
   resized (same function, other drive): 0
   other function (split gates): 254
   moved: 147
   nets: 59298 at the start, 59561 after; 263 new, 0 removed
   kept nets: 57885 with their wires unchanged, 1413 rewired

In the development run, with the Vt swaps inside the incremental global route, sign-off counted
6,990 nets rerouted and the DEFs 7,003 kept nets rewired.

The bound of 1,074 was derived wrongly: it counted kept nets only, while sign-off's figure also
counts the new nets (above, Kept wires held fixed). ``signoff/cessnock_rrd_eco.toml`` now bounds
``nets_rerouted`` at 1,309: the kit update's 1,178 nets (254 new nets between the split gates and
their inverters, and 924 kept nets of the split gates and of the cells that legalization moved),
the 68 that the post-route repair of the run at 9200358 touched (9 new, 59 kept), and the 63 kept
nets that the violations left around fixed wires named in trial B. The nets across gcell lines are
not in it: with kept wires held fixed, the router does not open them.

Against release 1.0
===================

===============================  =========================  ===========================  ============================
figure                           release 1.0 ECO            minimal ECO                  minimal ECO, held route
                                 (1583b35, b95715d)         (sign-off run, 9200358)      (sign-off run, 3716c6b)
===============================  =========================  ===========================  ============================
banned instances                 0                          0                            0
cells added                      1,059                      263                          261
of which hold buffers            795                        3                            1
cells removed                    0                          0                            0
cells resized or swapped         2,646                      2,657                        2,658
cells moved                      149                        147                          147
nets rerouted (sign-off)         32,545                     1,655                        1,248
kept nets with unchanged wires   25,110                     57,885                       58,310
wire length                      388,381 um                 387,403 um                   387,445 um
standard-cell area               8,979.6 um2                8,898.3 um2                  8,898.1 um2
power (estimate)                 93.98 mW                   93.94 mW                     93.95 mW
setup, SS                        +21.0 ps                   +17.6 ps                     +17.8 ps
setup, FF                        not read                   not read                     +273.6 ps
hold, FF                         +12.8 ps                   +11.1 ps                     +11.8 ps
hold, SS                         +32.0 ps                   +30.0 ps                     +31.0 ps
static IR drop                   1.67%                      1.67% (estimate)             1.67% (estimate)
SLVT share                       2.5% of 59,842             2.6% of 59,046               2.6% of 59,044
DRC, LVS                         0, pass                    0, pass                      0, pass
route time (route, post-route)   58 + 49 min                36 + 32 min                  66 + 26 (+ 25 fix) min
===============================  =========================  ===========================  ============================

The kept-net count of release 1.0 is ``eco_changes.py``'s 59,298 start nets less its 34,188
rewired. Setup moved from +21.0 to +17.6 ps: release 1.0 repaired setup before routing to a 20 ps
margin on estimated nets, and the minimal ECO repairs once, on the routed extraction, to the 10 ps
margin that the post-route stage already had; the frozen design signed off at +14.2 ps on the
kit's extraction and +2.7 ps on the new one. Hold at FF moved from +12.8 to +11.1 ps because the
795 hold buffers are gone; the worst endpoint is a scan input of the duplicate remover's window.

.. image:: eco_minimal_routed.png
   :width: 480
   :alt: routed layout of the minimal ECO, M2 to M7

The picture is the ECO GDS of the sign-off run at 3716c6b drawn by ``scripts/layout_picture.py``
(it showed the 9200358 run's before). Setup and hold at SS and FF in the last column are the worst
slacks of sign-off's timing tables of the func mode at each corner; setup at FF was not read for
the other two. The held route's route time is about twice the open route's at 9200358, since
around fixed wires each round's first two iterations visit the whole die.

Weaknesses of the run at 9200358
================================

- The goal on rerouted nets is missed: 1,655 against 1,074. Two causes were found and one removed
  (the Vt swaps inside the incremental global route); the other, the router rewiring kept nets
  around its violations, stands. Holding the kept nets as fixed shapes (special nets read from a
  DEF, the routed nets spliced back) was started and stopped when the first cause was found; it
  has not been run to an end. The minimal ECO is therefore not released, and release 1.0's ECO
  stays the released layout.
- The sign-off run is a clone that had built the frozen design at 6301772 and signed it off,
  moved to a347079 for ``make signoff`` and to 9200358 after that run stopped in the post-route
  step; the ECO's route step ran at a347079, whose route scripts are those of 9200358. No single
  ``make signoff`` of 9200358 from a fresh clone has run.
- The hold margin of 4 ps is below the 7.6 ps that the sign-off run's comparison gives; no endpoint
  lay within 11 ps of the bar at sign-off.
- The nets that touch a pin across a gcell line are rerouted before every route, and the router's
  new wires take the same shape, so the check removes the same kind of wire each time rather than
  mending it.
- Setup at SS is +17.6 ps, below release 1.0's +21.0 ps (reason above).

Sign-off run at acb2b6d
=======================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit acb2b6d, with
nothing built before it, rebuilt the frozen design and gave ``SIGNOFF PASS cessnock_rrd: 28
passed`` with figures equal to the recorded ones, and every own check passed: scan shift through
all 16 chains, the reset X-check, 50,383 cells and the stub latency, and the floorplan check (SLVT
6.7% of 58,783 cells). The ECO's route with kept wires held fixed then ran as in trial C and
stopped in its last round:

.. code-block:: text

   [INFO FLW-0965] before the detailed route: 58357 nets keep their wires as fixed.
   [INFO DRT-0199]   Number of violations = 1665 / 103 / 74 / 39                (about 35 minutes)
   [INFO FLW-0967] 39 violations remain after the first iterations.
   [INFO FLW-0966] nets in or near the violations: 544 fixed nets of 607 released to the router.
   [INFO FLW-0963] 6 of 607 nets touch a pin on both sides of a gcell line.
   [INFO DRT-0199]   Number of violations = 157 / 102 / 93 / 71 / 71 / 64 / 64 / 64
   [INFO FLW-0968] 64 violations remain around fixed wires; every kept net is released.
   [INFO FLW-0966] every kept net: 57813 fixed nets of 58357 released to the router.
   [INFO DRT-0199]   Number of violations = 681 / 342
   [ERROR DRT-1231] Pin u_ranker.list_word\[1\]\[88\]$_DFF_P_/SI does not have access point
   [INFO FLW-0959] u_ranker.list_word\[1\]\[88\]$_DFF_P_/SI: cell SDFHx1_ASAP7_75t_L at
                   116262,94230 MX, pin access index 1, 1 preferred access points in the
                   database, net _06903_ with wires

The last round released every kept net without unrouting those that touch a pin across a gcell
line, the cause of DRT-1231 found above. ``pins_reached_across_gcells`` on that run's placed ECO
database lists 94 such nets, ``_06903_`` among them. ``eco_route_once`` now unroutes them before
the last round; that change has not been run. ``make eco`` stopped, so the ECO was not signed
off in this run, ``--record`` wrote only the frozen rows (unchanged), and release 1.1 is not made.

Three attempts at a route that keeps the other wires have now failed to give an ECO within the
goal on rerouted nets: the route of 9200358 (kept wires open to the router, 1,655 rerouted),
trials A and B (stalled around fixed wires), and the fixed route with release of nearby nets
(trial C and this run: 64 violations left, and the full release stopped). The goal stays open in
signoff/pending with the best figure, 1,655 nets at 9200358, and release 1.0's ECO stays the
released layout.

Kept wires held in a session of their own
=========================================

The third attempt routes the changed nets in a session of their own, in which the kept wires are
held where the router cannot move them. ``eco_route_held`` in ``eco/common.tcl`` writes the ECO
database as DEF and starts that session (``eco/held_route.tcl``), which reads the kit's LEFs and
the DEF. The global router there routes the nets without wires, the detailed router follows their
guides with the flow's own settings for seven iterations (0 to 6), and the session writes each
routed net's wire as a list of layer names, points, via names and patches (``wire_items``). Back
in the ECO's session, ``encode_wire_items`` encodes each on its net, which must have no wire,
decodes the new wire again and stops with an error if it differs from the list; it was seen to
fail on a list that named a via and a layer that the technology does not have. Where violations
remain, every net that they name, kept or new, loses its wire, and the next round routes it again
with everything else held, four rounds at most.

Held as special wires (c8275e3)
-------------------------------

The first version held each kept net as a special net: the router never routes or rips up one and
reads its shapes as fixed. The session gave every signal net with wires a special wire with one
special shape for each shape of its wire, from OpenDB's wire path iterator, and was read from DEF
because a net made special in a session read from an ``.odb`` stopped OpenROAD (sign-off tool's
help, closing, ECOs). On the flow's own small example block for this kit, routed by the stock
flow, with every fifteenth signal net's wire destroyed (28 of 431), one round routed the 28 nets
with no violation after its second iteration; none of the 403 held wires changed, item for item,
and the router's ``check_drc`` listed the same 5 violations before the cut and after the route.
That test is not part of the repository.

On the full block, the first trial at ca29f5c ran the router to its own end. Its count went 1,549,
236, 172, 61, 46, 42 and 42 after iterations 0 to 6, every violation on M2 (shorts, end-of-line
keep-outs and metal spacing between new and held wires), then stood at 28 through two
stubborn-tile iterations of four minutes each, in which the session grew to 33 GB; it was stopped
by hand. Commit c8275e3 ends each round after iteration 6. ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` on a fresh clone of ca29f5c had rebuilt the frozen design and passed it
(``SIGNOFF PASS cessnock_rrd: 28 passed``, every own check passed); the same checkout, moved to
c8275e3, which changes only files under ``eco/``, ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` again, which redid the flow's final report and passed the frozen design
again without rebuilding it, and then ran the ECO:

.. code-block:: text

   [INFO FLW-0951] kit update: 508 cells new, resized or moved; 1178 nets changed, 924 of them lose their wires.
   [INFO FLW-0973] held route, round 1: 1178 nets routed, 42 violations.
   [INFO FLW-0975] held route: the 54 nets that the violations name lose their wires.
   [INFO FLW-0973] held route, round 2: 54 nets routed, 1 violations.
   [INFO FLW-0975] held route: the 2 nets that the violations name lose their wires.
   [INFO FLW-0973] held route, round 3: 2 nets routed, 0 violations.
   ...                                                                  (post-route repair: 23 Vt swaps,
   [INFO FLW-0973] held route, round 1: 78 nets routed, 0 violations.    6 slew buffers, 1 hold buffer)

The route step took 15 minutes and the post-route step 9, against 36 and 32 at 9200358. Sign-off
gave ``SIGNOFF FAIL cessnock_rrd_eco (not signed off): 26 passed; failed: routing, drc, goals``:

- ``routing``: 257 violations, 243 of them corner spacing (78 on M2, 162 on M3, 3 on M4) and 14
  end-of-line rules (M2, M3, M5). Each names two nets; in 247 one of them was routed in the held
  sessions and the other is a held wire, and in 10 both were routed, in different rounds or steps.
- ``drc``: 16 M2.S.6 and 42 M3.S.6 markers (corner-to-corner spacing) in the 39 windows drawn.
- ``goals``: every goal held (261 cells added, 1,255 nets rerouted against 1,309, 8,898.1 um2,
  93.947 mW), and sign-off asked for the pending row on rerouted nets to be removed.

Setup was +13.6 ps at SS and hold +11.4 ps at FF. The router had counted none of those 257
violations: it did not hold the new wires to the corner-spacing and end-of-line rules against
special shapes as it does against another net's wire. The router's full ``check_drc`` on the
routed ECO database, tried as an in-flow check, was killed by the kernel at 46 GB.

Held as fixed wires (c64bc04)
-----------------------------

The session now reads every kept wire as regular wiring of type FIXED (the DEF's NETS section
rewritten from ``+ ROUTED`` to ``+ FIXED``), which the detailed router routes around and does not
rip up, while checking the new wires against it as against any net's wire. The session compares
every kept wire after the route with the wire that it read, and writes any that changed too;
``eco_route_held`` then puts it in place of the database's own and counts it. On the example
block, the 28 cut nets routed with no violation and no held wire changed.

In the same checkout, moved to c64bc04 (files under ``eco/`` only), ``make eco NUM_CORES=8`` and
``make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran the ECO again from the same frozen
database:

.. code-block:: text

   [INFO FLW-0977] held route: 58357 nets keep their wires as fixed; 1195 nets without wires.
   [INFO DRT-0199]   Number of violations = 1794 / 108 / 62 / 31 / 31 / 25 / 25
   [INFO FLW-0973] held route, round 1: 1178 nets routed, 0 of them kept nets whose wires the router changed, 25 violations.
   [INFO FLW-0975] held route: the 44 nets that the violations name lose their wires.
   [INFO DRT-0199]   Number of violations = 283 / 6 / 2 / 0
   [INFO FLW-0973] held route, round 2: 44 nets routed, 0 of them kept nets whose wires the router changed, 0 violations.

Around fixed wires, the router's iterations 0 and 1 take ten minutes each whatever the number of
nets (they visit the whole die), against about one minute with special wires, so each round costs
some 25 minutes; the route step took 65 minutes.
The post-route step then ran one round:

.. code-block:: text

   [INFO FLW-0951] routed repair: 7 cells new, resized or moved; 14 nets changed, 7 of them lose their wires.
   [INFO FLW-0964] after the incremental global route: 68 signal nets without wires.
   [INFO DRT-0199]   Number of violations = 376 / 16 / 2 / 0
   [INFO FLW-0973] held route, round 1: 68 nets routed, 0 of them kept nets whose wires the router changed, 0 violations.

No kept wire changed in any round. ``make eco-signoff`` gave ``SIGNOFF FAIL cessnock_rrd_eco (not
signed off): 27 passed; failed: routing, goals``: the DRC in its 39 windows passed, and the
routing check found one violation, ``Corner Spacing/M2: _35712_ and net6592 at 33.147 74.349 um``,
between ``net6592``, routed in the first round, and the kept wire of ``_35712_``, which the
router had not counted. ``goals`` failed only on the pending row: every goal held, with 1,247 nets
rerouted. Setup was +18.2 ps at SS and hold +11.8 ps at FF, and every own check passed.

Route fix and sign-off at 3716c6b
=================================

The last violation is mended by a step of its own on the filled database, ``make eco-route-fix``
(``eco/route_fix.tcl``): the nets listed in ``eco/route_fix_nets.txt``, written by hand from that
routing check's violations file, lose their wires and are routed again by ``eco_route_held``,
every other wire held. Both nets of the violation are listed, so that the router routes them
against each other and not one against a fixed wire. ``make eco`` runs it between the post-route
step and the final one. In the same checkout, moved to 3716c6b, ``make eco-route-fix NUM_CORES=8``,
``make eco-final`` and ``make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on the filled
database of the c64bc04 run:

.. code-block:: text

   [INFO FLW-0979] route fix: 2 nets lose their wires.
   [INFO DRT-0199]   Number of violations = 16 / 0
   [INFO FLW-0973] held route, round 1: 2 nets routed, 0 of them kept nets whose wires the router changed, 0 violations.
   [INFO FLW-0964] after the route fix: 0 signal nets without wires.

Sign-off gave ``SIGNOFF FAIL cessnock_rrd_eco (not signed off): 28 passed; failed: goals``, in
which ``routing`` and ``drc`` passed and every goal held, and ``goals`` failed only on the pending
row of rerouted nets, which sign-off asked to be removed; it was removed at 1194802. Every own
check passed: no banned instance of 257,852 in the DEF, the eight macros unchanged, the floorplan
check with an SLVT share of 2.6% of 59,044 cells, the stub bus at two flops on all 513 bits, and
the scan shift through all 16 chains. ``--record`` wrote the ECO's rows of ``runs/signoff.csv``.
The summary and the change count are in ``runs/excerpts/`` (``eco_minimal_*_3716c6b.txt``).

.. code-block:: text

   figures: cell_area_um2=8898.1 wire_length_um=3.8744e+05 power_mw=93.946 setup_slack_ns=0.017826 hold_slack_ns=0.011833
   frozen: cells_added 261, cells_removed 0, cells_resized 2658, cells_moved 147, nets_rerouted 1248

Run times (dates of the stage logs), eight threads: ``eco-swap`` 2 minutes, ``eco-route`` 66
(two rounds of about 25 minutes and their set-up), ``eco-post-route`` 26, ``eco-route-fix`` 25,
``eco-final`` 2, and sign-off with the own checks 16.

``scripts/eco_changes.py`` on the start and final DEFs:

.. code-block:: text

   cells (fill, decap and taps left out): 58791 at the start, 59052 after the ECO
   added: 261 (254 INV, 6 BUF, 1 HB4)
   removed: 0
   same cell in another Vt: 2404
   resized (same function, other drive): 0
   other function (split gates): 254
   moved: 147
   nets: 59298 at the start, 59559 after; 261 new, 0 removed
   kept nets: 58310 with their wires unchanged, 988 rewired

The 988 rewired kept nets are those that the ECO unrouted on purpose: the 924 of the swaps, the
kept nets among the 44 of the second round and the 68 of the post-route step, and ``_35712_`` of
the route fix; the DEF text and sign-off agree, 261 + 988 = 1,249 against sign-off's 1,248 (what
differs in the text of the one net was not read). The router changed no kept wire in any round.

Hold margin, with every kept wire held: ``scripts/hold_margin.py`` on the post-route step's FF
slacks after repair and the FF slacks of the c64bc04 sign-off (the route fix changed two nets
after it) gave, at 7,322 endpoints within 30 ps of the bar, session minus sign-off from -1.31 to
+1.62 ps (median 0.00), worst hold 11.89 ps in the session and 11.83 ps at sign-off: the 4 ps
margin covers every compared endpoint. At 9200358 the largest difference was +7.55 ps, at a net
that the post-route route had rewired around its violations.

Goals
-----

Against the goals of ``signoff/cessnock_rrd_eco.toml``: 261 cells added (at most 263), 1,248 nets
rerouted (at most 1,309), 8,898.1 um2 of cell area (at most 8,979.56) and 93.946 mW (at most
93.9759, an estimate). The bound on rerouted nets was derived before the held route (above,
Sign-off and goals) from the kit update's 1,178 nets, the 68 of the post-route repair at 9200358
and 63 named around fixed wires; the run needed 44 in its second round and 2 in the route fix.


Weaknesses and what was not run
===============================

- The run above was not one ``make signoff``: the frozen design was built and signed off in a
  fresh clone of ca29f5c; the ECO then ran in that checkout at c8275e3, c64bc04 and 3716c6b, each
  changing only files under ``eco/``, and the last ECO started from the filled database of the
  c64bc04 run. One ``make signoff`` of a fresh clone of bdc2767, whose design inputs are those of
  3716c6b, later ran both from nothing with the same router counts and figures
  (``runs/end_to_end.rst``).
- ``eco/route_fix_nets.txt`` names two nets found by one sign-off run. The router's results repeat
  at a fixed thread count: in the clean run of bdc2767, ``make eco NUM_CORES=8`` repeated the
  router's counts of every round, and after the route fix of those two nets sign-off's routing
  check was clean. At another count the violation may fall elsewhere and the step then reroutes
  two nets that need it not.
- The router's own count missed violations against held wires: one corner spacing against fixed
  wires, 257 corner-spacing and end-of-line violations against special ones. No full-block check
  of the router's rules runs in the flow, since the router's ``check_drc`` on the whole block was
  killed at 46 GB; sign-off's routing check finds them.
- Around fixed wires each round of the held route costs about 25 minutes, so the route steps take
  longer than the open route of 9200358 did (66 and 26 minutes against 36 and 32, and 25 for the
  route fix).
- Setup at SS is +17.8 ps, below release 1.0's +21.0 ps (reason above, Against release 1.0).
- The hold-margin comparison used the sign-off of the c64bc04 run, whose layout differs from the
  signed-off one in the two nets of the route fix.
