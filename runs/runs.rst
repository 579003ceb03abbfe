======
Runs
======

Each row is a run that reached the stage named. Slack is in ps at the corner named; area is
standard-cell area without macros. Figures resting on the SRAMs' typical-only Liberty are
estimates.

============================  ===========  ==========  =======  ============  ========  =========  ===========  ==============================
run                           stage        WNS (SS)    TNS      hold (FF)     overflow  DRC        area um2     record
============================  ===========  ==========  =======  ============  ========  =========  ===========  ==============================
remover alone, depth 32       placed       +263.1      0        not read      not run   not run    not read     remover loop at depths 32, 48
remover alone, depth 48       placed       +167.3      0        not read      not run   not run    not read     remover loop at depths 32, 48
block, depth 32, 26, 28       synthesis    not read    -        -             -         -          -            choice of the depth
block, depth 28               placed       +145        0        -12.6         0 (GR)    not run    6,939        first placed run at depth 28
block, depth 28, tree run 3   global rt.   +90         -7 *     +12.2         1,655     not run    8,831        clock trees and first global route
block, depth 28, tree run 4   global rt.   +91         -4 *     +14.4         0         not run    8,774        clock trees and first global route
block, depth 28, routed       final        +95.7       0        -6.3 (shift)  0         52 (2)     8,783        first whole sign-off
grid trial on that layout     final        -           -        -             -         not run    -            power grid
block, ee6f1ad, clean clone   final        +39.6       0        +10.5         0         0          8,781        whole sign-off, clean checkout
block, ad0c0aa, clean clone   final        +36.0       0        -18.2 (RAM)   0         0          8,879        whole sign-off, clean checkout
block, 4119995, clean clone   final        +14.2       0        +9.8 (RAM)    0         0          8,874        frozen design: hold at the RAMs
block, c1b6fb2, clean clone   final        +14.2       0        +9.8 (RAM)    0         0          8,874        frozen design: hold at the RAMs
ECO, post-route run 1         final        +21.0       0        +12.9         0         0          8,980        kit ECO on the frozen database
ECO, post-route run 2         final        +21.0       0        +12.8         0         0          8,980        kit ECO on the frozen database
block and ECO, b95715d        final        +21.0       0        +12.8         0         0          8,980        frozen design and ECO together
minimal ECO, bacc841          final        +12.7       0        +11.4         0         0          8,898        minimal kit ECO (development)
minimal ECO, 9200358          final        +17.6       0        +11.1         0         0          8,898        minimal kit ECO
minimal ECO, c8275e3          final        +13.6       0        +11.4         0         58 (2)     8,898        minimal kit ECO, held wires
minimal ECO, c64bc04          final        +18.2       0        +11.8         0         0          8,898        minimal kit ECO, held wires
minimal ECO, 3716c6b          final        +17.8       0        +11.8         0         0          8,898        minimal kit ECO, release 1.1
block and min. ECO, bdc2767   final        +17.8       0        +11.8         0         0          8,898        release 1.1 in one clean run
============================  ===========  ==========  =======  ============  ========  =========  ===========  ==============================

The routed row's figures are the whole sign-off's with extracted parasitics; its DRC count is the
deck's markers in two rules on 39 of 192 windows. Rows marked * count only ``scan_en`` to the ``hclk`` clock gates, a path that sign-off does not time
because ``scan_en`` is a constant in both modes. Area after the tree includes the hold buffers.

The grid trial replaced only the power grid of the first routed layout and ran the drop check:
VDD fell from 4.96% to 1.77%, VSS from 3.26% to 1.15%. The clean-clone row is ``make signoff``
on a fresh clone of ee6f1ad; its only miss was a slew of 324 ps at six pins of one net at FF.
The ad0c0aa row adds a second slew repair after global route; its only miss is one register-file
data input 18.2 ps short of its hold at FF.

The two ECO rows are the kit-update ECO on the routed c1b6fb2 database, signed off with the scaled
extraction rules. Both ran the same swaps, repair and full route; the first post-route run left
four pins of one stub stage-2 net at 419.8 ps of slew at SS, behind a delay cell used as a wire
buffer, and the second run, from the same routed database, passed every check.

The b95715d row is one ``make signoff`` on a fresh clone that rebuilt the frozen design (its
figures those of the c1b6fb2 row) and ran the ECO on it (the figures shown, those of post-route
run 2), with identical DEFs.

The two minimal-ECO rows start from the frozen database of a fresh clone of 6301772 and keep the
frozen wires. The development run's Vt swaps made the global router unroute 7,862 nets; the
9200358 run swaps first, and its sign-off is open on the ECO's goal of 1,074 rerouted nets
(1,655). The c8275e3 row holds the kept wires as special wires while it routes the changed nets:
1,255 nets rerouted, within the goal, but sign-off's routing check found 257 corner-spacing and
end-of-line violations between new and held wires, and its DRC 58 corner-to-corner markers in the
windows drawn (the DRC column's 2 classes), so that ECO is not signed off. The c64bc04 row holds
them as fixed wires: one corner-spacing violation was left, which the 3716c6b row's route fix
mended; that row is release 1.1, whose ECO rows stand in ``runs/signoff.csv``. The bdc2767 row
is one ``make signoff`` on a fresh clone that rebuilt the frozen design and ran the minimal ECO on
it, with the figures of the 3716c6b row (``runs/end_to_end.rst``).

The 4119995 row clocks the register files one buffer stage earlier and repairs hold into them with
10 ps more margin; every check passed, and sign-off failed only on the stale pending row of the old
hold miss. The c1b6fb2 row is the same flow with that row removed.
