==========================
CESSNOCK-RRD design review
==========================

The plan was reviewed against the statement of work before any design work, by working
concrete cases through it and recomputing its budgets. Each finding below has a failing case,
and the plan was fixed before the RTL was written. The last column names what covers the
finding: a testbench run by its name (the ``+test=`` plusarg), a check that the testbench makes
in every run, a run record, a run of the flow or a check of the project's own, which are listed
at the end. What has not been run yet is marked as still to run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With ``fit_out_ready`` or ``trk_ready`` registered, a word shown while ready falls is
       replaced at the next edge and lost, or sent twice when ready rises. A lost combination
       breaks the ranker's framing.
     - serious
     - The incoming ready drives the load enable of the output register and its skid buffer.
       Only the ready outputs are registered.
     - bench runs ``random`` and ``fullstore``
   * - 2
     - A write in the first cycle after ``hresetn`` rises completes with OKAY while a reset
       synchronizer still holds the slave in reset, so it is lost. ``ahb_hreadyout`` was also
       low during reset.
     - serious
     - ``hresetn`` is released synchronously by the fabric and used directly.
       ``ahb_hreadyout`` is 1 during reset (later case 5).
     - bench runs ``hclk_reset`` and ``ahb``, the AHB checks of every bench run, reset X-check
   * - 3
     - A ``clk`` reset in mid-road with the neighbours not reset. The associative memory
       resumes mid-road and a hit beat is taken as a header, and the fitter returns candidates
       of roads the block has forgotten.
     - serious
     - ``rst_n`` is the sector reset, shared with every ``clk`` neighbour, stated as an
       integration requirement.
     - bench run ``clk_reset``
   * - 4
     - After an even number of setting writes a toggle request equals its reset value, so a
       ``clk``-only reset reloads nothing and traffic restarts with the defaults while the
       registers read back the written values.
     - serious
     - Four-phase handshake. After any ``clk`` reset a level reload request, with
       ``road_ready`` low until the settings have arrived.
     - bench run ``clk_reset``
   * - 5
     - The clock gates of the window entries open only on writes, so the live and open bits
       miss the synchronous reset. They stay unknown at power-up, and stale tracks survive a
       reset in mid-traffic.
     - serious
     - Every clock gate in front of flops that are reset is also opened by the reset. The live
       and open bits are kept out of the entries' clock gates altogether.
     - bench run ``clk_reset``, reset X-check
   * - 6
     - With layer-aligned road beats every road took at least 7 beats and a full beat two write
       cycles, so an event of five roads with counts (2,2,1,1,1,1) took 35 cycles for 20
       combinations.
     - serious
     - Hits packed four to a beat across layers, per-layer write buffers that take a beat every
       cycle, and the road mix that sustains one combination per cycle stated.
     - bench run ``sustained``, which requires and measures one candidate per cycle
   * - 7
     - With a double-buffered ranker a 64-combination road followed by a 1-combination road
       stalls ``fit_in_ready`` for three cycles, 65 candidates in 68 cycles.
     - moderate
     - One collecting list and a survivor FIFO of 8, with the event close on the last survivor.
     - bench run ``long_short``
   * - 8
     - The track accepted after ``WINDOW_DEPTH`` others of its event duplicates the oldest entry
       with a lower chi-square. The oldest is displaced and made not live in one cycle, and a
       keep bit taken from the registered live bit sends both tracks.
     - moderate
     - The keep bit is taken after that cycle's clears, and the new entry's write has priority.
     - bench run ``window``, with its case at depth 28
   * - 9
     - Read literally, the plan closed the event after every road, so duplicates between two
       roads of one event were never compared.
     - moderate
     - Close only on the event-end road, with its last survivor, or alone when it has none.
     - bench runs ``cut_events`` (case ``events``) and ``window``
   * - 10
     - Recomputed stage by stage at SS, depth 32, the remover loop with a clock-gate endpoint
       took about 1,170 ps against 1,210 ps. Depth 48 failed by about 75 ps, before the kit ECO
       removes the SLVT x1 cells and adds 10% wire capacitance.
     - serious
     - Spare-entry ring so that the loop ends on ungated live bits, threshold decoded
       beforehand, and the depth bounded by the loop's slack with the post-ECO cells and
       capacitance. The study left 263.1 ps at depth 32 and 167.3 ps at 48, so the loop bounds
       no depth, and 28 was chosen from the cell count.
     - placed loop study (run record "Remover loop at depths 32 and 48"), first placed run
       at depth 28. Setup at sign-off on the frozen and ECO databases is still to run.
   * - 11
     - Over the two layer-store columns 609 M5 and M7 tracks remain, about 499 after the macros'
       supply straps, for 513 stub wires.
     - moderate
     - The stub spreads over the whole west third, and M5 over the macros is left to their
       straps. The first placed run routed globally without overflow (M5 21%, M7 5%).
     - global route of the first placed run, floorplan check. Static IR drop with the macro
       powers is still to run.
   * - 12
     - 1247.5 - 686 - 37 - 62 ps of port-register skew leaves 462 ps for the stub, not 561, and
       gating stage 1 on ``stub_in_valid`` through about 12 clock gates misses by up to 90 ps.
     - moderate
     - Budgets stated net of uncertainty and port skew. Stage 1 loads every cycle and only stage
       2 is gated.
     - bench run ``stub`` and the stub check of every bench run, early sign-off run,
       floorplan check. Port timing and skew at sign-off are still to run.
   * - 13
     - The typical-only 50 ps hold of the macros holds at FF too, so about 630 inputs need one or
       two delay cells each, about 1,300 cells that no area estimate held.
     - minor
     - About 1,300 hold buffers budgeted and the layer-store channel sized for them.
     - first placed run (-12.6 ps at FF before hold repair). Hold at sign-off and the
       hold-buffer count are still to run.

Later cases
===========

Twelve more cases came up after the review and were given the same treatment. Cases 4 and 5
were found by the testbench, case 6 is a later change of the AHB responses, cases 7 to 10 belong
to the kit ECO, and cases 11 and 12 to the minimal ECO that followed release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The event-end road has no survivor while an earlier road of the event had some. No close
       is sent, so the event is never closed and its tracks never leave.
     - serious
     - A close marker is sent whenever the event-end road has no survivor, whatever the earlier
       roads had. Fixed in the plan before the RTL.
     - bench run ``cut_events``
   * - 2
     - The data organizer and the block leave reset one cycle apart, and a stub word sent in
       between is lost at a stage still held in reset.
     - serious
     - The stub valid flops are neither reset nor gated, so the latency is exactly two cycles
       in every state. The organizer holds ``stub_in_valid`` low during reset.
     - bench run ``stub`` and the stub check of every bench run
   * - 3
     - After a ``clk`` reset the ``clk`` side takes a request raised before the reset, whose held
       word is older than a write made during the reset, and traffic restarts with the old
       settings.
     - serious
     - The ``hclk`` side withdraws a pending request on a reload and sends the current
       registers. The ``clk`` side ignores the request until it has seen it low.
     - bench runs ``clk_reset`` and ``ahb``
   * - 4
     - The valid and ready flops of the ports reset one edge after the synchronized reset rises.
       ``road_ready``, ``fit_out_valid``, ``fit_in_ready`` and ``trk_valid`` could therefore be
       high in the first cycle of a ``clk`` reset, and a transfer could complete into logic
       already in reset.
     - serious
     - The four outputs are ANDed with the synchronized reset at the top.
     - the port check of every bench run, bench run ``clk_reset`` (in functional and test mode)
   * - 5
     - ``ahb_hreadyout`` came from a flop that goes high only at the first ``hclk`` edge with
       ``hresetn`` low, so it was still low in the first cycle of a reset that arrived in the
       first cycle of an ERROR.
     - serious
     - ``ahb_hreadyout`` is forced high and ``ahb_hresp`` low by ``hresetn`` at the top.
     - the AHB checks of every bench run, bench run ``ahb``
   * - 6
     - The check of a THRESHOLD value in the data phase put ``ahb_hwdata`` on a path through the
       block to ``ahb_hreadyout`` and ``ahb_hresp``, so those responses did not come from a flop.
     - minor
     - Every 32-bit write to THRESHOLD gets exactly one wait state, in which the value is checked
       between flops. Every other transfer keeps zero wait states.
     - the AHB checks of every bench run (one wait state on each THRESHOLD write and none
       elsewhere), bench run ``ahb``
   * - 7
     - The release bans three-group AOI and OAI cells by name. The compound inverting gates
       ``A2O1A1I``, ``A2O1A1O1I`` and ``O2A1O1I`` have three or four groups under other names, so
       a literal reading keeps them. A kit with other names would leave a class of the list
       empty without an error.
     - minor
     - The wide reading, which bans the compound gates in every Vt as well. The script writes
       no list when a class is empty or a name is not of the expected form. It bans 176 of the
       835 cells of the installed platform. No instance of the frozen design changes, as the
       flow bars every ``xp`` cell.
     - the script's count, its stop on Liberty copies with the compound gates or the SLVT
       suffix renamed, the banned-cell check on the DEF of the first ECO trial (0 instances).
       On the ECO of the c1b6fb2 database: 2,641 banned instances in the start DEF, none in
       the ECO's.
   * - 8
     - The first ECO trial re-routed every net from its guides, because a route that kept the
       frozen wires had stopped with about 576,600 violations. The re-route lengthened stub
       wires that repair had not seen (410 ps slew at SS), and the route script's extraction
       left 13,629 M2 minimum-area markers.
     - serious
     - The earlier stop came from a start database written after parasitic extraction, which
       drops the router's patch wires, so every ECO step now writes its database before any
       extraction. With the patch wires kept, a route of only the changed nets still stopped
       with DRT-1231 on kept nets, three times, so the route step routes every signal net from
       its guides. A repair on the routed ECO's own extraction follows, whose few changed nets
       are routed with the rest kept, and the router does not run where it changed nothing.
     - the ECO on the 4119995 database: the kept-wire route reached 784 and 1,518 violations
       after two passes and then stopped with DRT-1231, at a different pin each time. The ECO
       on the c1b6fb2 database: the full route ended with no violation in 64 minutes, and the
       post-route stage routed its 15 changed nets with the rest kept (record of the ECO on the
       frozen database)
   * - 9
     - The sign-off's ``[frozen]`` table cannot hold the macros of the ECO while other cells
       move, so a moved or swapped register file would pass it.
     - minor
     - ``scripts/check_macros.py`` compares the eight macros of the start and the ECO DEF by
       name, master, place, orientation and status, and ``make eco-signoff`` runs it.
     - seen failing on a routed DEF with one macro moved by 0.27 um; passed on the ECO of the
       c1b6fb2 database
   * - 10
     - The ECO's repair frees the HB delay cells for hold repair, and its ``repair_design``
       then took HB1xp67 as wire buffers. After the first post-route repair, one of them drove
       a 70 um stub stage-2 net, which sign-off read at 420 ps of slew at SS (limit 320 ps).
       A post-route repair to the flow's 15 ps hold margin re-buffered 793 endpoints that
       sign-off passes.
     - serious
     - The post-route stage bars the delay cells outside its hold repair, turns every HB wire
       buffer into a BUFx2 of its threshold voltage before ``repair_design``, and repairs hold
       to 4 ps on sign-off's own extraction. The repair before routing still frees the delay
       cells, which is kept, since changing it redoes the whole ECO route.
     - the post-route stage run again on the same routed ECO database (six wire buffers
       swapped); the ECO's sign-off at 1583b35 (the record of the ECO on the frozen database)
   * - 11
     - Release 1.0's ECO repaired hold before routing to the flow's 15 ps (25 ps at the register
       files) on the start's extraction with every changed net estimated, and added 795 hold
       buffers at endpoints that sign-off passed: the frozen layout reads +9.8 ps of hold at FF
       on the new extraction, and the kit update's added capacitance and slower cells only add
       to hold slack. The buffers were 795 of its 1,059 added cells.
     - moderate
     - The minimal ECO repairs nothing before routing. After routing it repairs on its own
       extraction, Vt swaps first, and buffers hold only below 4 ps (the register files' 10 ps on
       top), a margin that covered the largest difference, +3.9 ps, between the stage's hold
       slack and sign-off's at 7,322 endpoints within 30 ps of the bar in the development run.
     - the minimal ECO's runs: 3 hold buffers and 263 added cells at 9200358, whose comparison
       gave +7.55 ps at a net that the post-route route rewired; 1 hold buffer and 261 added
       cells at c64bc04, whose comparison gave at most +1.62 ps with every kept wire held (record
       of the minimal ECO)
   * - 12
     - Release 1.0's ECO routed every signal net again from its guides, 32,545 nets rewired,
       because a route that kept the other wires stopped with DRT-1231 on nets that the ECO
       had not touched. The frozen route leaves some wires that run from an access point along
       a scan flop's M2 pin across a gcell line, with a vertex on the line 2 nm inside the pin.
       A search-and-repair box that starts on that line finds the pin through the wire's end
       and none of the pin's access points. Separately, Vt swaps made inside the incremental
       global route made it remove the wires of every net of each swapped cell (7,862 nets
       unwired instead of 924).
     - serious
     - The kit's Vt swaps come before the incremental global route. The changed nets are
       routed in a session of their own, read from DEF with every kept wire FIXED, so that the
       router neither rips up a kept net nor looks for its pins; nets named in remaining
       violations are routed again in further rounds, and the two nets of the one violation
       that sign-off's routing check found after that are routed again in a step of their own.
       Holding kept wires as special wires instead left 257 corner-spacing and end-of-line
       violations that the router had not counted.
     - the sign-off runs at c8275e3 (special wires: 1,255 nets rerouted, routing failed),
       c64bc04 (fixed wires: 1,247 nets rerouted, one routing violation) and 3716c6b (28 checks passed, every
       goal met, 1,248 nets rerouted; ``SIGNOFF PASS`` with ``--release`` once the stale pending
       row was removed) (record of the minimal ECO)

Checks of the project's own
===========================

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - check
     - what it covers
     - run on
   * - reset X-check (``scripts/reset_xcheck.py``)
     - Icarus simulation of the RTL from unknown flops. After both resets every control output
       and the data of every valid output must be known, ``ahb_hreadyout`` and ``ahb_hresp``
       from the first ``hclk`` edge of reset, and one road must pass through to a track
       (findings 2 and 5).
     - RTL, in CI
   * - scan shift simulation (``scripts/scan_shift.py``)
     - The 16 chains are traced from ``scan_in`` in the netlist of the stitched database, and a
       pattern is shifted through all of them with both clocks at 100 MHz and ``hclk`` a quarter
       period late. A broken chain, one that mixes the clocks or a clock gate that stops a
       chain fails it.
     - first placed run, depth 28, in CI
   * - floorplan check (``scripts/check_floorplan.py``)
     - Utilization, die aspect, SLVT share, macro placement and orientation, keep-outs, stub
       bands, pin sides and layers, routing layers, supply mesh, and chain lengths and clocks
       (findings 11 and 12).
     - first placed run, depth 28, in CI, the DEF of the first ECO trial (0 failed), the ECO
       of the c1b6fb2 database (SLVT share 2.5%) and the minimal ECO (2.6%)
   * - macro check (``scripts/check_macros.py``)
     - The register-file macros of the ECO layout against those of its start layout: their
       number, names, masters, places, orientations and placement status. Seen failing on a
       copy of a routed DEF with one macro moved by 0.27 um.
     - the DEF of the first ECO trial against its start, the ECO of the c1b6fb2 database and
       the minimal ECO (8 macros, passed)
   * - hold margin (``scripts/hold_margin.py``)
     - A repair session's hold slack at each endpoint against sign-off's at the same endpoint,
       and the margin that covers the largest difference (case 11). Exits with an error on a
       malformed line, a sign-off file without hold rows, or fewer than 20 compared endpoints;
       seen failing on a malformed file.
     - the minimal ECO's development run (largest difference +3.9 ps), its sign-off run at
       9200358 (+7.55 ps) and the held route at c64bc04 (+1.62 ps)
   * - early sign-off run
     - Constraints, constrained endpoints, exceptions and taps in every mode and corner.
     - first placed run, depth 28, in CI
