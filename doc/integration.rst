================================
CESSNOCK-RRD integration notes
================================

CESSNOCK-RRD is placed four times on the chip, once for each phi sector of a trigger tower. Each
instance sits between its sector's associative memory (west), track fitter (north), track
receiver (east) and data organizer (south), and passes the stub bus on to the next sector
(north). The die is 154.448 x 118.802 um (18,349 um2). It was fixed at RTL freeze and is kept by
the kit ECO. The rules below come from the CESSNOCK-RRD interface specification and the
CESSNOCK-RRD specification, and the chip must meet them.

Pins
====

Each interface takes one stretch of its edge, with the pins in bit order. Positions are
fractions of the edge, counted from the west end on the north and south edges and from the south
end on the west and east edges. Pins on the north and south edges are on M5 and M7, and pins on
the west and east edges on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 7 13 16 25 19 6 14

   * - edge
     - stretch
     - interface, pins
     - inputs
     - outputs
     - clock
     - external delay, func
   * - west
     - 0.25 to 0.75
     - road ingest, 130
     - ``road_valid``, ``road_data[127:0]``
     - ``road_ready``
     - clk
     - 560 ps
   * - north
     - 0 to 1/3
     - stub bus out, 513
     -
     - ``stub_out_valid``, ``stub_out_data[511:0]``
     - clk
     - 686 ps
   * - north
     - 1/3 to 0.58
     - combinations, 210
     - ``fit_out_ready``
     - ``fit_out_valid``, ``fit_out_data[207:0]``
     - clk
     - 500 ps
   * - north
     - 0.58 to 0.82
     - candidates, 162
     - ``fit_in_valid``, ``fit_in_data[159:0]``
     - ``fit_in_ready``
     - clk
     - 500 ps
   * - east
     - 0.5 to 0.9
     - track output, 130
     - ``trk_ready``
     - ``trk_valid``, ``trk_data[127:0]``
     - clk
     - 625 ps
   * - east
     - 0.46 to 0.5
     - AHB clock and reset, 2
     - ``hclk``, ``hresetn``
     -
     - hclk
     - 2.0 ns (``hresetn``)
   * - east
     - 0.1 to 0.46
     - AHB-Lite slave, 82
     - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - hclk
     - 2.0 ns
   * - south
     - 0 to 1/3
     - stub bus in, 513
     - ``stub_in_valid``, ``stub_in_data[511:0]``
     -
     - clk
     - 686 ps
   * - south
     - middle, 2 um
     - clock and reset, 2
     - ``clk``, ``rst_n``
     -
     - clk
     - ``rst_n`` bounded, see below
   * - south
     - 0.55 to 0.95
     - test, 34
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - ``scan_out[15:0]``
     - clk, hclk
     - 499 ps on clk, 2.0 ns for chain 15 on hclk

The north edge carries 885 pins, the south edge 549, the west edge 130 and the east edge 214.

Port timing
===========

Each external delay is the time the chip may take outside the block, given to the block as the
maximum input or output delay and counted from the mean clock arrival at the block's registers.
The minimum external delay is 0 on all ports. Each input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and each output to carry 10 fF. The CESSNOCK-RRD specification, section
Timing budget, derives the time that each budget leaves inside the block.

In ``func`` the test ports on ``clk`` (``test_mode``, ``scan_en`` and chains 0 to 14) have 499 ps,
40% of the period, and chain 15 and ``hresetn`` have 2.0 ns on ``hclk``. ``rst_n`` is asynchronous
and reaches only its synchronizer, so it has a maximum delay of one ``clk`` period (1247.5 ps)
instead of a budget and no hold check. In ``shift`` all ports have 4.0 ns against their clock, 40%
of 10 ns, and ``rst_n`` is timed there as a ``clk`` input.

Every output is driven from a flop. ``road_ready``, ``fit_out_valid``, ``fit_in_ready`` and
``trk_valid`` also pass an AND with the synchronized reset beside the port. In ``func`` the only
combinational paths through the block run from ``hresetn`` to ``ahb_hreadyout`` and
``ahb_hresp``, described under AHB-Lite. In ``shift``, ``rst_n`` reaches the four reset-qualified
outputs through the bypassed synchronizer.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 22 34

   * - clock
     - func
     - shift
     - uncertainty, hold and setup
     - pin
   * - ``clk``
     - 801.6 MHz (1247.5 ps)
     - 100 MHz
     - 8 ps, 37 ps
     - middle of the south edge
   * - ``hclk``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - 8 ps, 150 ps
     - east edge

The two clocks are asynchronous, and the chip needs no phase relation between them. Each path
between them is synchronized or held stable by a handshake, and is bounded to one ``clk`` period
without clock latency. ``clk`` drives one tree of ``BUFx12``. The clock pins of the eight
register-file macros each have their own copy of the nearest leaf buffer, driven from the net one
level above that leaf, so they are clocked one buffer stage ahead of the flops around them: a leaf
stage takes 26 to 38 ps at SS and 15 to 22 ps at FF, and the macro clock pins arrive 18 to 43 ps
at SS and 10 to 29 ps at FF before the neighbouring flops (the frozen layout, timed with the
inputs of its sign-off at commit bdc2767; estimates, since the macros' Liberty is typical only). The early clock keeps the
register files' 50 ps hold time on write data that comes mostly from gated flops, whose branches
the tree builder places about 35 ps early at FF. ``hclk`` has a separate small tree in the east.

Resets
======

``rst_n`` is the sector reset. It must reset the associative memory, the fitter, the track
receiver and the data organizer of the same sector together with the block, because none of the
``clk`` streams can resume in mid-road on one side only. Hold it low for at least four ``clk``
cycles with ``clk`` running. Its edges may be asynchronous, since the block synchronizes them, and
both reach the block's logic at the second ``clk`` edge. From then until the reset ends, no stream
of the block offers or accepts a transfer, and the stub bus keeps passing words.

``hresetn`` must be released synchronously to ``hclk``, as the AHB fabric does, because the block
uses it directly and takes a transfer in the first cycle after it rises. Either reset can be
asserted without the other.

The settings (CONTROL, CUT and THRESHOLD) live on ``hclk`` and keep their values through a ``clk``
reset. After a ``clk`` reset the block fetches them again by itself and holds ``road_ready`` low
until the full set has arrived, so software need not write them again. STATUS[1] reads 1 until the
reload is done. After an ``hclk`` reset alone the reset values are sent to the ``clk`` side and
apply from each unit's next event.

Stub bus
========

The stub bus is a feedthrough of exactly two ``clk`` register stages on all 513 bits
(``stub_in_valid`` and ``stub_in_data[511:0]``). It enters on the south edge and leaves on the
north edge, both over the west third of the block. ``stub_out_valid`` is ``stub_in_valid`` two
cycles later, and ``stub_out_data`` takes ``stub_in_data`` two cycles later when it was valid and
holds otherwise. There is no back-pressure, so the next sector must take every word.

Neither stage is reset. The data organizer must hold ``stub_in_valid`` low while ``rst_n`` is low,
so that ``stub_out_valid`` is low within the reset. A word sent while the organizer and the block
leave reset on different cycles is still delivered, because the stages do not look at the reset.

AHB-Lite
========

The slave supports 32-bit transfers only and its responses come from flops. A 32-bit write to
THRESHOLD always gets one wait state, in which the value is checked, and all other transfers
complete without a wait state. Other sizes, unmapped addresses, writes to read-only registers
and an illegal threshold get a two-cycle ERROR. The slave decodes ``ahb_haddr[7:0]``, and the
fabric selects the block with ``ahb_hsel``. Writes during a ``clk`` reset complete normally.

``ahb_hreadyout`` goes high and ``ahb_hresp`` low as soon as ``hresetn`` falls, each through one
gate. With 2.0 ns outside on each side and 150 ps of uncertainty, that path has 850 ps through the
block, so the fabric must not take more than its budget on either side.

Power
=====

The block's supply pins, ``VDD`` and ``VSS``, are the straps of its M8 and M9 mesh. They are
1.6 um wide, with one strap of each rail every 10.8 um on each layer and the two rails
interleaved, and the chip grid connects to them there. Signals route on M2 to M7 and none above
M7. The abstract blocks all layers over the whole outline, so the chip routes nothing across the
block.

The CESSNOCK-RRD specification, section Power grid, limits the block's static IR drop to 2.5% of
the supply on each rail (17.5 mV at the 0.7 V typical corner), for the drop on ``VDD`` and the
rise on ``VSS`` each. Sign-off feeds each rail at the block's M9 straps, so its figure covers the
block's grid from there to the cells. In the sign-off of commit c1b6fb2 the drop was 1.67%
(11.7 mV) on each rail at 93.6 mW, with the logic's activity taken from the sustained workload of
the testbench. This is an estimate, because the register files' power rests on their typical-only
Liberty. It lies 0.83 points inside the block's limit. The specification gives the 2.5% as the
block's share of the chip's drop and no figure for the chip as a whole, so the drop of the chip
grid up to the block's pins comes on top of the block's figure and must be budgeted at the
chip level.

Test
====

Every flop is a scan flop on one of 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15 on
``hclk``, both at 100 MHz with ``test_mode`` and ``scan_en`` high. No chain mixes clocks, so no
lockup latch is needed. ``scan_en`` is also the test enable of all clock gates, so gated flops
shift. On the final database of commit c1b6fb2 chains 0 to 14 held 739 or 740 flops each and
chain 15 held 262. Outside test the chip must hold ``test_mode`` and ``scan_en`` low.

In test mode ``rst_n`` reaches the flops without its synchronizer, so the tester controls the
reset directly. ``scan_out`` is defined only in scan shift. In functional mode each pin follows the
last flop of its chain and may be unknown until that flop first loads, so nothing on the chip may
use it outside test.

The eight register-file macros are not tested. The block has no memory BIST and no macro bypass,
and the chip's test plan must not expect the macros or their read paths to be covered through the
scan chains.

Kit update
==========

After the first sign-off a kit release is taken by an ECO on the frozen routed database. The
release bans every SLVT cell of x1 drive or less, the fractional ``xp`` drives included, and every
three-group AOI and OAI cell in any threshold voltage. It also raises the wire capacitance of M1
to M7 by 10%. The compound inverting gates built from three or four such groups (``A2O1A1I``,
``A2O1A1O1I`` and ``O2A1O1I``) are banned as well, under the wider reading of the release in the
CESSNOCK-RRD specification, section Kit ECO. There the three classes hold 104, 80 and 16 cells of
the kit, and the do-not-use list 176 of the platform's 835 cells.

The ECO splits each three-group AOI or OAI into the AO or OA cell of the same groups followed by an
inverter, and swaps each other banned SLVT cell for the same cell in LVT, which has the same layout
and pins. The frozen design contains no compound gate, so the wider reading changes no instance.
Setup, hold and design rules are then repaired on the new extraction with the do-not-use list,
every signal net is routed again from its guides, and a second repair on the routed ECO's own
extraction changes a few cells, whose nets are routed with every other wire kept. The outline,
the pins, the macros, the power grid and the two-cycle stub latency stay as they are, the RTL and
the function are unchanged, and the ECO is timed with the same port budgets.

On the frozen database of commit c1b6fb2 the ECO moved 2,387 cells to LVT and split 254, which
left none of the 2,641 banned instances. It added 1,059 cells: 795 hold buffers, the 254 split
inverters, 9 buffers and one gate. The sign-off of the ECO database (commit 1583b35, kit update
extraction) gives +21.0 ps of setup at SS and +12.8 ps of hold at FF, against +14.2 ps and
+9.8 ps for the frozen design on the kit's extraction, an SLVT share of 2.5% (6.7% before), and
the same 1.67% of static IR drop. Cell area grew from 8,874 to 8,980 um2 and the estimated power
from 93.65 to 93.98 mW. The ECO record gives the steps and their figures. This ECO database is
the released layout, release 1.0 (commit 1ce6614).

A minimal ECO that keeps the frozen wires is built by the scripts that follow release 1.0 (the
record of the minimal ECO). It makes the same swaps and splits, repairs only on the routed ECO's
own extraction, and routes only the nets it changes, in a session of their own in which every
other wire is held fixed. Its sign-off at 3716c6b gave ``SIGNOFF FAIL cessnock_rrd_eco: 28 passed; failed: goals``, every own check passing, whose only failure was the pending row on rerouted nets, which sign-off asked to be removed; with the row removed (1194802), ``signoff run --release`` gave ``SIGNOFF PASS cessnock_rrd_eco: 30 passed``: it adds 261 cells instead
of 1,059, with 1 hold buffer instead of 795, reroutes 1,248 nets against its goal of 1,309 while
58,310 nets keep their wires, and gives +17.8 ps of setup at SS and +11.8 ps of hold at FF,
8,898.1 um2 of cell area and 93.95 mW (estimate). It is release 1.1 (commit 1194802), whose hand-off views
were built from that database and checked (CESSNOCK-RRD hand-off views, Source).

Hand-off views
==============

The hand-off views are those of the released ECO database (release 1.1; release 1.0's are built
from commit 1ce6614): GDS, LEF abstract, Liberty
timing models at SS, TT and FF, netlists with and without supplies, SPEF, and the SDC of each mode.
``make views`` writes them from a routed database, and the CESSNOCK-RRD hand-off views document
gives each view, how it is made and what it leaves out. The timing models cover the functional mode
and include the block's clock insertion delay in each arc. They carry no on-chip variation, which
the chip applies. The chip times scan shift with the netlist, the SPEF and the shift SDC. In the
views' SDC each port budget names the clock pin of one register near the mean arrival as its
reference pin, and the chip prefixes the instance path to it. The macros' Liberty is typical only,
so the models' figures on the macro paths are estimates.