==================================
Kit ECO on the frozen database
==================================

The kit-update ECO ran on the routed database of the frozen design, inside the clean-clone
``make signoff`` of commit 4119995 (eight threads). That database is the one whose sign-off
passes every check (``runs/frozen_closure.rst``); the c1b6fb2 run rebuilds the same layout.

Swaps and repair
================

``eco/kit_update.py`` banned 176 of the installed platform's 835 cells (104 SLVT of x1 drive or
less, 80 three-group AOI and OAI, 16 compound three-group gates, with overlaps). The frozen
layout holds 2,641 instances of them (``scripts/check_banned.py`` on its DEF). The repair session
read the layout with parasitics that a session of its own had extracted on the scaled rules, so
that the database kept its patch wires.

.. code-block:: text

   frozen layout, new extraction: slow max worst slack 2.7 ps, total negative 0.0 ps
   frozen layout, new extraction: fast min worst slack 9.8 ps, total negative 0.0 ps
   kit update: 2387 cells moved to LVT, 254 three-group cells split into a gate and an inverter.
   after the swaps: slow max worst slack -30.7 ps, total negative -667.2 ps
   after repair: slow max worst slack 26.1 ps, total negative 0.0 ps
   after repair: slow min worst slack 32.4 ps, total negative 0.0 ps
   after repair: fast min worst slack 15.0 ps, total negative 0.0 ps
   kit update: 1313 cells new, resized or moved; 2789 nets changed, 1733 of them lose their wires.

The 10% of added wire capacitance alone takes setup from +14.2 ps (sign-off of the frozen
layout) to +2.7 ps on the ECO's own extraction, and the swaps to -30.7 ps. Repair brings it back
to +26.1 ps with the changed nets timed without wires.

Routing the changed nets
========================

The route step kept every unchanged wire and routed the 1,733 nets without wires from the
incremental global route's guides. The router converged through its first two passes and then
stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8922.     (pass 0, 21 minutes)
   [INFO DRT-0199]   Number of violations = 784.      (pass 1, 20 minutes)
   [ERROR DRT-1231] Pin u_ranker.g_queue\[2\].entry\[9\]$_DFF_P_/SE does not have access point

The same happened on the ad0c0aa database in a development run (9,816 and 832 violations after
the first two passes, then DRT-1231 at ``u_duplicate_remover.g_entry[3].entry_ids[37]/SE``). In
both cases the pin belongs to a flop that the ECO did not touch, on a scan-enable net that kept
its wires into the route step (read back from the database). The router appears to rip up such a
kept net in a later pass and then find no access point for one of its pins. A standalone ``pin_access`` run on the same database gave that pin an access
point, so the stop comes from the router's incremental mode, not from the placement.

Both runs show that the incremental route converges (from about 9,000 to about 800 violations in
two passes, against about 576,600 in the first trial's start without patch wires) but cannot
finish as it stands. ``eco/common.tcl`` now catches DRT-1231, removes the wires of each net that
the router named and routes again, at most twice, and then falls back to routing every signal
net from its guides, as the first trial did (about 90 minutes, 0 violations after the fifth
pass).

RETRY_PLACEHOLDER

Still to run
============

- The post-route stage (``make eco-post-route``): repair on the routed ECO's own extraction,
  route of what it changes, fill. A trial of its repair part on the ad0c0aa database stopped
  twice, once on fillers (DPL-0036, now removed first) and once in the incremental global route
  (GRT-0116, now allowed to end with congestion for the detailed route to resolve). It has not
  run to its end.
- The ECO's final step, its sign-off with ``signoff/cessnock_rrd_eco.toml``, the project's own
  checks on it (banned cells, macros, SLVT share, stub latency, scan shift), the change count of
  ``scripts/eco_changes.py`` and the hand-off views of the ECO database.
