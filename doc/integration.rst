================================
CESSNOCK-RRD integration notes
================================

CESSNOCK-RRD is placed four times on the chip, once for each phi sector of a trigger tower. Each
instance sits between its sector's associative memory (west), track fitter (north), track
receiver (east), data organizer (south) and the next sector's stub input (north). The rules
below are those of the CESSNOCK-RRD interface specification that the chip must meet.

Resets
======

``rst_n`` is the sector reset. It must reset the associative memory, the fitter, the track
receiver and the data organizer of the same sector together with the block, because none of
the ``clk`` streams can resume in mid-road on one side only. Hold it low for at least four
``clk`` cycles with ``clk`` running. Its edges may be asynchronous, since the block synchronizes
them, and both reach the block's logic at the second ``clk`` edge. From then until the reset
ends, no stream of the block offers or accepts a transfer, and the stub bus keeps passing words.

``hresetn`` must be released synchronously to ``hclk``, as the AHB fabric does, because the block
uses it directly and takes a transfer in the first cycle after it rises. It can be asserted
without ``rst_n`` and the other way round. After ``rst_n`` the block fetches the settings from
its registers by itself, and software need not write them again.

Stub bus
========

The bus enters on the south edge and leaves on the north edge, both over the west third of the
block, with exactly two ``clk`` cycles of latency and no back-pressure. The next sector must take
every word. The data organizer must hold ``stub_in_valid`` low while ``rst_n`` is low, because the
stub stages are not reset. A word sent while the organizer and the block leave reset on
different cycles is still delivered.

Clocks
======

``clk`` (801.6 MHz) enters at the middle of the south edge and ``hclk`` (200 MHz) on the east edge.
They are asynchronous to each other and need no phase relation. In scan shift both run at
100 MHz, with ``test_mode`` and ``scan_en`` high. The external delays the neighbours must meet are
those of the timing budget in the CESSNOCK-RRD specification, counted from the mean clock
arrival at the block's registers.

AHB-Lite
========

The slave is on the east edge and supports 32-bit transfers only. Its responses come from
flops. A 32-bit write to THRESHOLD always gets one wait state, in which the value is checked,
and every other transfer completes without a wait state. Other sizes, unmapped addresses, writes
to read-only registers and an illegal threshold get a two-cycle ERROR. The slave decodes
``ahb_haddr[7:0]``, and the fabric selects the block with ``ahb_hsel``. Writes during a ``clk``
reset complete normally.

``ahb_hreadyout`` goes high and ``ahb_hresp`` low as soon as ``hresetn`` falls, each through one
gate. With 2.0 ns outside on each side, that path through the block has 850 ps, so the fabric
must not take more than its budget on either side.

Hand-off views
==============

The hand-off views are those of the ECO database: GDS, LEF abstract, Liberty timing model,
netlist, SPEF and SDC. ``make views`` writes them from a routed database, and the hand-off views
reference gives each view, how it is made and what it leaves out. The macros' Liberty is typical
only, so the timing model's figures on the macro paths are estimates. The SDC gives the clocks,
the port delays and the crossing exceptions.

Power
=====

The block's ``VDD`` and ``VSS`` pins are its M8 and M9 mesh stripes (1.6 um wide, one of each
rail every 10.8 um), and the chip grid connects there. No signal routes above M7. The block holds its
static IR drop to 2.5% of the supply on each rail, which is its share of the chip's budget, so
the drop of the chip's own grid must be budgeted on top of it.

Test
====

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``, both at
100 MHz with ``test_mode`` and ``scan_en`` high. In test mode ``rst_n`` reaches the flops
without its synchronizer, so the tester controls the reset directly. The chain lengths of the
first placed run are given in the specification. ``scan_out`` is defined only in scan shift. In
functional mode each pin follows the last flop of its chain and may be unknown until that flop
first loads, so nothing on the chip may use it outside test.

Test of the eight register-file macros is out of scope. The block has no memory BIST and no
bypass, and the chip's test plan must not expect the macros or their read paths to be covered
through the scan chains.
