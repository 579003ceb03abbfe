=====================
Kit ECO, first trial
=====================

The kit-update ECO (``make eco``, then ``make eco-signoff``) ran once, as a trial, on the routed
database of commit ee6f1ad: the frozen design's layout before the second slew repair. Its
figures show where the ECO scripts stand, not the ECO of the frozen database, which has not run.
Six threads, beside another routing job.

Repair
======

``eco/kit_update.tcl`` read the start database with the scaled layer RC and extracted it with the
scaled rules, swapped the banned cells and repaired with both corners loaded.

.. code-block:: text

   frozen layout, new extraction: slow max worst slack 27.3 ps, total negative 0.0 ps
   frozen layout, new extraction: fast min worst slack 9.4 ps, total negative 0.0 ps
   kit update: 2388 cells moved to LVT, 254 three-group cells split into a gate and an inverter.
   after the swaps: slow max worst slack -36.3 ps, total negative -595.7 ps
   after repair: slow max worst slack 20.4 ps, total negative 0.0 ps
   after repair: fast min worst slack 15.0 ps, total negative 0.0 ps
   kit update: 1373 cells new, resized or moved; 2896 nets changed, 1781 of them lose their wires.

A detailed route that kept the unchanged wires was tried on the predecessor database and stopped:
the router reported about 576,600 violations a third into its first pass. The route step
therefore removes every signal wire and routes all nets from their guides. That took about 90
minutes here, with 0 violations after the fifth pass.

Sign-off
========

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 246 s
   FAIL  electrical   11 of 13 items passed, 316 s
           fail slew/func/SS: 6 pins over; worst u_stub_pipeline.stub_out_data[385]$_DFF_P_/D 0.41 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 318 s
           fail setup/func/SS: -0.018714 ns (at least 0), u_ranker.event_open$_SDFFE_PP0P_/QN to u_ranker.g_queue[7].u_gate.u_icg/ENA; 5 of 23773 endpoints miss
   FAIL  lvs          6 of 7 items passed, 332 s
           fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 7 items passed, 984 s
           fail rule/V1.M2.EN.2: 10685 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  routing      5 of 20 items passed, 1091 s
           fail rules/Min_Area/M2: 13629 in routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL cessnock_rrd_eco (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, record

``scripts/check_banned.py`` found no banned instance, ``check_targets.py --no-count`` found all
513 stub bits after exactly two flops, and ``[frozen]`` held the logic, ports, pins, pin order
and outline. Static drop, power, clocks and gate simulation pass.

Causes and next steps
=====================

- Routing, DRC and LVS: the route script extracts parasitics for its timing report before it
  writes the database, and extraction drops the router's patch wires. Every minimum-area and
  corner-spacing marker and the 15 missing GDS shapes follow from that. The database must be
  written before the extraction.
- Slew: six stub stage-2 data inputs at 410 ps at SS. The full re-route lengthened those stub
  wires, which repair on the start's parasitics did not see.
- Setup: five ranker clock-gate enables, -18.7 ps at SS, on nets that repair saw only with
  placement estimates.
- Record: no ``runs/signoff.csv`` row exists for the ECO configuration yet.

The slew and setup misses call for a repair on the routed ECO database with its own
extraction before the final step.

After this trial the route script writes the database before the extraction. That change has
not run yet.

