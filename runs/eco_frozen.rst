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
kept net in a later pass and then find no access point for one of its pins. A standalone
``pin_access`` run on the placed ad0c0aa database gave that pin an access point, which points at
the router's incremental mode rather than at the placement.

The route step was then run again on the same placed database with a retry in
``eco/common.tcl``: on DRT-1231 the nets of the named pins lose their wires and the route runs
again, at most twice, before every signal net is routed from its guides.

.. code-block:: text

   [INFO FLW-0953] route attempt 1 stopped at u_ranker.g_queue\[2\].entry\[9\]$_DFF_P_/SE; net13259 loses its wires.
   [INFO DRT-0199]   Number of violations = 9678.     (attempt 2, pass 0)
   [INFO DRT-0199]   Number of violations = 1518.     (attempt 2, pass 1)
   [ERROR DRT-1231] Pin u_duplicate_remover.g_entry\[7\].entry_ids\[49\]$_DFF_P_/SI does not have access point

The second attempt stopped in its third pass as well, at another untouched flop. Three stops on
two databases, each at a different kept net and each after about 45 minutes, show that the
route of only the changed nets does not converge at this size (1,733 nets without wires among
about 60,000). The route step (``eco/kit_update_route.tcl``) therefore removes every signal wire
and routes all nets from their guides, which the first trial finished with no violation in about
90 minutes. The post-route repair keeps that route's wires and routes only what it changes, a
few hundred nets at most, with the retry above. The third attempt of the retry run was still
routing when it was stopped for the new route step.

The new route step (``make eco-route``, twelve threads) was started on the same placed database
and was in its third pass when this record was written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17749.    (pass 0, 13 minutes)
   [INFO DRT-0199]   Number of violations = 1850.     (pass 1, 17 minutes)

Before and after the swaps
==========================

==============================  ===================  ===================
figure                          frozen layout        after swaps, repair
==============================  ===================  ===================
banned instances                2,641                0 (swapped or split)
setup, SS, ECO extraction       +2.7 ps              +26.1 ps *
hold, FF, ECO extraction        +9.8 ps              +15.0 ps *
cells to LVT                    -                    2,387
three-group gates split         -                    254
cells new, resized or moved     -                    1,313
nets changed                    -                    2,789
==============================  ===================  ===================

Figures marked * time the changed nets without wires, so they are the repair's estimate, not a
routed result. The banned count after the swaps is the repair's own count; ``check_banned.py``
runs on the ECO's final DEF, which does not exist yet.

Still to run
============

- The full route of the placed ECO database from its guides, to its end.
- The post-route stage (``make eco-post-route``): repair on the routed ECO's own extraction,
  route of what it changes, fill. A trial of its repair part on the ad0c0aa database stopped
  twice, once on fillers (DPL-0036, now removed first) and once in the incremental global route
  (GRT-0116, now allowed to end with congestion for the detailed route to resolve). It has not
  run to its end.
- The ECO's final step, its sign-off with ``signoff/cessnock_rrd_eco.toml``, the project's own
  checks on it (banned cells, macros, SLVT share, stub latency, scan shift), the change count of
  ``scripts/eco_changes.py`` and the hand-off views of the ECO database.
