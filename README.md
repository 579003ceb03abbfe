# CESSNOCK-RRD

CESSNOCK-RRD is the road resolver and duplicate remover of one phi sector of a track-trigger ASIC.
It takes matched roads from the associative memory, stores their hits in six layer SRAMs, sends
every one-hit-per-layer combination to the track fitter, keeps the best four fitted candidates of
each road, removes duplicate tracks against a window of the 28 latest accepted tracks, and sends
the survivors east. A 512-bit stub bus crosses the block in exactly two register stages. The block
is hardened flat in ASAP7 at 801.6 MHz with eight kit register-file macros.

<img src="runs/eco_routed.png" width="480" alt="routed layout of the kit ECO, M2 to M7: the layer store in two columns in the west third with the stub bus over it, the logic in the middle and the track store in the east">

The picture shows the released layout, the kit ECO's routed database from its sign-off at commit
1583b35, on M2 to M7 (drawn by `scripts/layout_picture.py`): the layer store in two columns of
three in the west third, under the stub bus on M5 (red) and M7 (yellow), and the track store in
the east with its pins facing west. The supply mesh on M8 and M9 is left out of the picture. The
frozen design of commit c1b6fb2, which the ECO started from, is drawn in `runs/routed.png`
(`make picture`).

## Targets and results

Figures of the frozen design are from `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a
fresh clone of commit c1b6fb2 (`runs/frozen_closure.rst`, `runs/signoff.csv`), and those of the
kit ECO from its sign-off at commit 1583b35 (`runs/eco_frozen.rst`). One `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` on a fresh clone of commit b95715d then ran both from nothing
and recorded the same figures, with identical DEFs and netlists (`runs/end_to_end.rst`). The
minimal kit ECO's figures are from its sign-off at 3716c6b, and one `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` on a fresh clone of commit bdc2767 ran the frozen design and the minimal ECO
from nothing and recorded the same figures (`runs/end_to_end.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk | 801.6 MHz (1247.5 ps), setup at SS with OCV | worst setup slack +14.2 ps (func, SS, `trk_ready` to the track output); every corner and mode met | sign-off of c1b6fb2 |
| hold | met at SS and FF | +29.4 ps at SS, +9.8 ps at FF (a track-store write-data input) | sign-off of c1b6fb2 |
| throughput | one candidate per clk cycle | 1.0 candidates per cycle at `fit_in_` | sign-off of c1b6fb2 (bench, test=sustained) |
| cells | about 50,000 | 50,375 after synthesis (sign-off's count), 58,783 placed with tree, hold and repair buffers | sign-off of c1b6fb2 |
| window depth | 16 to 48, planned 32 | 28 (nearest 50,000 cells; the loop closes at 48 too) | remover loop at depths 32 and 48 |
| outline | 1.3 : 1 at 52% starting utilization; die area 18,300 to 18,400 um2 | 154.448 x 118.802 um (die_area_um2 18,349), core 17,081 um2, 52.2% at the floorplan | sign-off of c1b6fb2, `check_floorplan.py` |
| SLVT | at most 32% of cells | 6.7% of 58,783 cells | `check_floorplan.py` on the final DEF of c1b6fb2 |
| routing layers | M1-M7 signal, M8-M9 power | signals on M2-M7, supply mesh and pins on M8-M9, no router violation | sign-off of c1b6fb2 |
| static IR drop | 2.5% per rail | 1.67% (11.7 mV) on each rail at 93.6 mW (estimate) | sign-off of c1b6fb2 |
| slew, capacitance | Liberty and SDC limits | met at every corner | sign-off of c1b6fb2 |
| DRC | no class beyond a stock block's | none | sign-off of c1b6fb2 (39 of 192 windows) |
| LVS | clean | pass | sign-off of c1b6fb2 |
| stub latency | exactly two cycles | two flops on all 513 bits; two cycles in every bench run | `check_targets.py`, bench test=stub |
| scan | 16 chains, flushed | 15 chains of 739-740 on `clk`, one of 262 on `hclk`, all shift | `scan_shift.py` on the final database of c1b6fb2 |
| mutants, coverage | every mutant caught; 90% lines and branches | 29 of 30 and 20 of 20; 100% and 100% | sign-off of c1b6fb2 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and every own check | sign-off of c1b6fb2 |
| kit ECO (release 1.0) | every limit on the new extraction, no banned cell | SIGNOFF PASS, 29 checks: 2,641 banned instances to 0; setup +21.0 ps at SS, hold +12.8 ps at FF; SLVT 2.5% of 59,842 cells; IR 1.67% (estimate); 93.98 mW (estimate); DRC 0, LVS pass; outline, pins, macros and stub latency unchanged | ECO sign-off at 1583b35 (`runs/eco_frozen.rst`) |
| minimal kit ECO (release 1.1) | the same, and its own goals | SIGNOFF PASS, 30 checks with `--release`: 261 cells added (goal 263, 1 hold buffer), 1,248 nets rerouted (goal 1,309); setup +17.8 ps at SS, hold +11.8 ps at FF; 8,898.1 um2, 93.95 mW (estimate); 58,310 nets keep their wires | ECO sign-off at 3716c6b (`runs/eco_minimal.rst`); the same figures in one `make signoff` of a fresh clone of bdc2767 (`runs/end_to_end.rst`) |

Flat timing across a hierarchy does not apply, because the block is one flat level.

Known weaknesses: the released ECO (release 1.0) repairs before routing, takes HB delay cells as
wire buffers and repairs hold to the flow's 15 ps, so it adds 795 hold buffers at endpoints that
passed sign-off with less than that, and it routes every net from its guides after DRT-1231 stops
(`runs/eco_frozen.rst`). Release 1.1, the minimal ECO that replaces it, routes the changed nets
in a session of their own with every kept wire held fixed; its last violation was mended by a step
that names two nets written by hand from sign-off's routing check; in the single `make signoff`
of a fresh clone of bdc2767 at eight threads the router repeated its counts and the fix left the
routing check clean, but at another thread count the violation may fall elsewhere
(`runs/eco_minimal.rst`). In the frozen design,
three track-store write-data inputs keep 9.8 to 13.0 ps of hold at FF, less than the 25 ps that
the flow repairs the register files to on its estimates, against a typical-only 50 ps hold. One
mutant survives, a constant bit of the layer store's write mask that no input at the ports can show
(`runs/mutants.rst`).

## Status

The frozen design is **signed off**. `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a fresh
clone of commit c1b6fb2 rebuilt the block from synthesis to the filled GDS and gave `SIGNOFF PASS
cessnock_rrd: 28 passed`, with the die-area goal, and every one of the project's own checks
passed: scan shift through all 16 chains, the four-state reset simulation, the cell count and
stub latency, and the floorplan, utilization and SLVT share (`runs/frozen_closure.rst`).

The kit-update ECO of release 1.0 is **signed off**. On that clone's routed database, with its checkout moved to
the ECO's commits (which change no input of the frozen design), `make eco` swapped and split the
2,641 banned instances, repaired, routed every signal net from its guides, repaired again on the
routed extraction and routed the 15 nets it changed. `make eco-signoff NUM_CORES=8
SIGNOFF_ARGS=--record` at commit 1583b35 gave `SIGNOFF PASS cessnock_rrd_eco: 29 passed`, and
every own check passed: no banned instance, the macros unchanged, the SLVT share, the stub
latency and the scan shift (`runs/eco_frozen.rst`). The hand-off views were built from that
database and `make check-views` passed on them (`doc/views.rst`).

Both in one run: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a fresh clone of commit
b95715d, with nothing built before it, rebuilt the frozen design, signed it off, ran the kit ECO
on its routed database and signed that off, in 3 h 48 min: `SIGNOFF PASS cessnock_rrd: 28
passed` and `SIGNOFF PASS cessnock_rrd_eco: 29 passed`, every own check passing, and
`runs/signoff.csv` unchanged by the recording. The frozen DEF and the ECO's DEF and netlist are
identical to those of the two halves' build (`runs/end_to_end.rst`).

The minimal kit ECO, which the scripts after release 1.0 build, is **signed off** and made release 1.1. On a fresh clone
of commit ca29f5c, with nothing built before it, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
rebuilt the frozen design and gave `SIGNOFF PASS cessnock_rrd: 28 passed` with every own check
passing (scan shift through all 16 chains, the reset X-check, 50,383 cells and the stub latency,
the floorplan check with 6.7% SLVT of 58,783 cells). The ECO then ran in the same checkout, moved
along commits that change only files under `eco/`, from that frozen database: at c8275e3 the
changed nets were routed with the kept wires held as special wires (sign-off failed on 257
corner-spacing and end-of-line violations that the router had not counted), at c64bc04 with them
held as fixed wires (one such violation left), and at 3716c6b `make eco-route-fix`, `make
eco-final` and `make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record` routed the two nets of that
violation again and gave `SIGNOFF FAIL cessnock_rrd_eco: 28 passed; failed: goals`, every own check passing, whose only failure was the pending row on rerouted nets, which sign-off asked to be removed; with the row removed (1194802), `signoff run --release` gave `SIGNOFF PASS cessnock_rrd_eco: 30 passed`. It adds 261 cells (1 hold buffer), reroutes 1,248 nets against its goal of 1,309 while 58,310 kept nets keep their wires, and gives +17.8 ps of setup at SS, +11.8 ps of hold at FF, 8,898.1 um2 and 93.95 mW (estimate); `runs/signoff.csv` holds its ECO figures (`runs/eco_minimal.rst`).

Release 1.1 in one run: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a fresh clone of
commit bdc2767, whose design inputs are those of release 1.1, with nothing built before it,
rebuilt the frozen design, signed it off, ran the minimal kit ECO on its routed database and signed
that off, in 3 h 43 min: `SIGNOFF PASS cessnock_rrd: 27 passed` and `SIGNOFF PASS
cessnock_rrd_eco: 28 passed`, every own check passing and `runs/signoff.csv` unchanged by the
recording. Sign-off's lock check was not applicable there, since the clone had no locked copy
beside it; `signoff lock` in the project passes. The router's counts in every round and the ECO's
list of changes equal those of the 3716c6b run (`runs/end_to_end.rst`,
`runs/excerpts/end_to_end_bdc2767.txt`).

The RTL is frozen at commit 6aa2e53 (`WINDOW_DEPTH` 28). SRAM timing and power rest on the kit's
typical-only Liberty, so every figure through an SRAM is an estimate.

## Release

Release 1.0 is commit 1ce6614. In the build of the two sign-offs above, with the checkout at that
commit, `make -j2 release NUM_CORES=7` ran `signoff run --release` on each configuration and gave
`SIGNOFF PASS cessnock_rrd: 29 passed` and `SIGNOFF PASS cessnock_rrd_eco: 30 passed`, with
nothing open and the recorded figures matched (`runs/excerpts/release_1ce6614.txt`). The runs
behind it are the frozen design's sign-off of c1b6fb2 and the ECO's sign-off at 1583b35. The
release's layout is the ECO database that commit 1ce6614 builds, and its hand-off views are those
of `doc/views.rst`. In the clean checkout of b95715d whose single `make signoff` is recorded in
`runs/end_to_end.rst`, `make -j2 release NUM_CORES=7` ran again and gave the same two verdicts,
both with release true, nothing open and the recorded figures matched
(`runs/excerpts/release_b95715d.txt`).

Release 1.1, the minimal kit ECO, is commit 1194802. In the checkout of the minimal ECO's sign-off
run (above), at that commit, `make -j2 release NUM_CORES=7` gave `SIGNOFF PASS cessnock_rrd: 29
passed` and `SIGNOFF PASS cessnock_rrd_eco: 30 passed`, with nothing open and the recorded figures
matched (`runs/excerpts/release_1194802.txt`), and `make -j3 views` and `make check-views` built
and checked its hand-off views (`doc/views.rst`). The runs behind it are the frozen design's
sign-off in the fresh clone of ca29f5c and the ECO's sign-off at 3716c6b (`runs/eco_minimal.rst`).
In the fresh clone of bdc2767 whose single `make signoff` is recorded above, with the checkout
moved to commit 70a08d8 (documents and a report script only), `make -j2 release NUM_CORES=7`
gave `SIGNOFF PASS cessnock_rrd: 28 passed` and `SIGNOFF PASS cessnock_rrd_eco: 29 passed`, both
with release true, nothing open and the recorded figures matched; lock was not applicable there
(`runs/excerpts/release_70a08d8.txt`). Release 1.0 (commit 1ce6614) stays as recorded; rebuild
it from that commit.

## Tools

The project needs the installed `signoff` command (the sign-off of this project: only SIGNOFF
PASS counts), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`) and
Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the reset X-check, the flow to placement with `signoff run --early`, the floorplan and scan check, and the scan shift simulation; prints `N passed, N failed` |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage, each saving its database under `build/cessnock_rrd`; a stage is redone only when the content of its inputs changed |
| `make signoff` | the whole flow from a clean checkout to GDS, `signoff run` and the project's own checks, then the kit ECO on the routed database with its sign-off and checks (`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`) |
| `make views`, `make check-views` | the hand-off views of the ECO database (GDS, LEF, netlists, SPEF, Liberty per corner, SDC) and their check; `VIEWS_DB` and its companions name another routed database |
| `make -j2 release` | `signoff run --release` on the frozen design and on the ECO |
| `make eco`, `make eco-signoff` | the minimal kit-update ECO on the frozen routed database (`eco-swap`, `eco-route`, `eco-post-route`, `eco-final`), and its sign-off with `signoff/cessnock_rrd_eco.toml` and the own checks on it (banned cells, macros, SLVT share, stub latency, scan shift) |
| `make scan-shift`, `make reset-xcheck`, `make check-targets` | the project's own scan shift simulation, four-state reset simulation, and cell count and stub latency check |
| `make macro-hold` | the worst hold endpoints at the register-file inputs on sign-off's own FF timing, with clock arrivals |
| `make macro-clock` | how far ahead of the neighbouring flops each register-file clock pin is clocked, on sign-off's own timing inputs of one corner (`MACRO_CLOCK_CORNER=SS` or `FF`) |
| `make picture` | the layout picture from the final GDS |
| `make -C flow/remover_study DEPTH=32` | the placed study of the remover loop at one depth |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, hand-off views |
| `rtl/`, `macros/` | the RTL, and simulation models of the register-file macros with the pins of their LEF |
| `model/`, `tests/cases/` | the reference model, and the cases it generates for the bench |
| `tb/` | the self-checking top-level testbench |
| `constraints/`, `flow/` | SDC for the func and shift modes; the flow's settings, hook scripts and view scripts |
| `eco/` | the kit update's derivation and the ECO scripts |
| `scripts/` | CI, the project's own checks, the layout picture and the release record |
| `signoff/` | the locked limits, the sign-off configurations of the frozen design and of the ECO, and the open items |
| `runs/` | the run table, `signoff.csv`, and a record of each run that decided something |
