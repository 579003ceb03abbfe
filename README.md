# CESSNOCK-RRD

CESSNOCK-RRD is the road resolver and duplicate remover of one phi sector of a track-trigger ASIC.
It takes matched roads from the associative memory, stores their hits in six layer SRAMs, sends
every one-hit-per-layer combination to the track fitter, keeps the best four fitted candidates of
each road, removes duplicate tracks against a window of the 28 latest accepted tracks, and sends
the survivors east. A 512-bit stub bus crosses the block in exactly two register stages. The block
is hardened flat in ASAP7 at 801.6 MHz with eight kit register-file macros.

<img src="runs/routed.png" width="480" alt="routed layout, M2 to M7: the layer store in two columns in the west third with the stub bus over it, the logic in the middle and the track store in the east">

The picture shows the routed block of commit ad0c0aa on M2 to M7 (drawn by
`scripts/layout_picture.py`, `make picture`): the layer store in two columns of three in the west
third, under the stub bus on M5 (red) and M7 (yellow), and the track store in the east with its
pins facing west. The supply mesh on M8 and M9 is left out of the picture.

## Targets and results

The design is **not signed off**. `make signoff` on a fresh clone of commit ad0c0aa rebuilt the
block from synthesis to the filled GDS and ran the whole `signoff run signoff/cessnock_rrd.toml`:
SIGNOFF FAIL, with 26 checks passed and one failed. The one miss is a hold path at FF into a
register-file data input, 18.2 ps short of its 50 ps hold. It stands in `signoff/pending` with its
cause, and the flow's fix for it has not yet run in a layout. The figures of that run are in
`runs/signoff.csv` and the record in `runs/clean_signoff.rst`.

The RTL is frozen at commit 6aa2e53 (`WINDOW_DEPTH` 28). SRAM timing and power rest on the kit's
typical-only Liberty, so every figure through an SRAM is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clk | 801.6 MHz (1247.5 ps), setup at SS with OCV | worst setup slack +36.0 ps (func, SS); every corner and mode met | sign-off of ad0c0aa |
| hold | met at SS and FF | +28.2 ps at SS; -18.2 ps at FF on one register-file data input, every other endpoint met | sign-off of ad0c0aa |
| throughput | one candidate per clk cycle | 1.0 candidates per cycle at `fit_in_` | sign-off of ad0c0aa (bench, test=sustained) |
| cells | about 50,000 | 50,375 after synthesis (sign-off's count), 58,837 placed with tree, hold and repair buffers | sign-off of ad0c0aa |
| window depth | 16 to 48, planned 32 | 28 (nearest 50,000 cells; the loop closes at 48 too) | remover loop at depths 32 and 48 |
| outline | 1.3 : 1 at 52% starting utilization | 154.448 x 118.802 um (die_area_um2 18,349), core 17,081 um2, 52.2% at the floorplan | sign-off of ad0c0aa, `check_floorplan.py` |
| SLVT | at most 32% of cells | 6.6% of 58,837 cells | `check_floorplan.py` on the final DEF of ad0c0aa |
| routing layers | M1-M7 signal, M8-M9 power | signals on M2-M7, supply mesh and pins on M8-M9, no router violation | sign-off of ad0c0aa |
| static IR drop | 2.5% per rail | 1.67% (11.7 mV) on each rail at 93.6 mW (estimate) | sign-off of ad0c0aa |
| slew, capacitance | Liberty and SDC limits | met at every corner | sign-off of ad0c0aa |
| DRC | no class beyond a stock block's | none | sign-off of ad0c0aa (39 of 192 windows) |
| LVS | clean | pass | sign-off of ad0c0aa |
| stub latency | exactly two cycles | two flops on all 513 bits; two cycles in every bench run | `check_targets.py`, bench test=stub |
| scan | 16 chains, flushed | 15 chains of 739-740 on `clk`, one of 262 on `hclk`, all shift | `scan_shift.py` on the final database of ad0c0aa |
| mutants, coverage | every mutant caught; 90% lines and branches | 29 of 30 and 20 of 20; 100% and 100% | sign-off of ad0c0aa |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, one hold miss listed | sign-off of ad0c0aa |
| kit ECO | every limit on the new extraction | not signed off; a trial run is recorded | `runs/eco_trial.rst` |

Flat timing across a hierarchy does not apply, because the block is one flat level.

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
| `make views`, `make check-views` | the hand-off views of a routed database (GDS, LEF, netlists, SPEF, Liberty per corner, SDC) and their check |
| `make eco`, `make eco-signoff` | the kit-update ECO on the frozen routed database, and its sign-off with `signoff/cessnock_rrd_eco.toml` |
| `make scan-shift`, `make reset-xcheck`, `make check-targets` | the project's own scan shift simulation, four-state reset simulation, and cell count and stub latency check |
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
| `scripts/` | CI, the project's own checks and the layout picture |
| `signoff/` | the locked limits, the sign-off configurations of the frozen design and of the ECO, and the open items |
| `runs/` | the run table, `signoff.csv`, and a record of each run that decided something |
