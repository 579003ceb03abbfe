===============================
CESSNOCK-RRD hand-off views
===============================

The hand-off views describe the routed block to chip integration. ``make views`` writes them
from the kit ECO's routed database and GDS (``final.odb`` and ``final.gds`` in the ECO folder of
the build) into ``views`` beside them, with the kit update's extraction rules. Another routed
database, such as the frozen design's, can be given with ``VIEWS_DB``, ``VIEWS_GDS``,
``VIEWS_DIR`` and ``VIEWS_RCX_RULES``. Each view is written by an OpenROAD session of its own,
and ``make -j3 views`` runs three of them at a time. ``make check-views`` checks the folder named
by ``VIEWS_DIR``.

Source
======

The views of release 1.0 come from the kit ECO's routed database that sign-off passed at commit
1583b35 (the ECO record of the frozen database), written by ``make -j3 views`` in the same build
and checked by ``make check-views``, whose every check passed. That check printed:

.. code-block:: text

   SS: trk_data[0] from clk 462.2 ps; road_data[0] setup clk -16.5 ps, hold clk 120.3 ps
   TT: trk_data[0] from clk 332.3 ps; road_data[0] setup clk -34.3 ps, hold clk 101.6 ps
   FF: trk_data[0] from clk 258.8 ps; road_data[0] setup clk -40.2 ps, hold clk 90.0 ps

In the fresh clone of commit b95715d whose single ``make signoff`` rebuilt the frozen design and
the ECO (the record of one clean checkout), ``make -j3 views`` and ``make check-views`` ran
again after that run: every check passed with the same three lines, and the LEF, netlist, SPEF,
SDC and the SS and FF models came out the same as the views above once the lines naming dates
and build folders are left out.

The views are not committed; ``make views`` rebuilds them from the ECO database. From the
commits that follow release 1.0, ``make eco`` builds the minimal ECO (the record of the minimal
ECO), so ``make views`` there describes that database and not release 1.0's. The views of release
1.0 come from a checkout of commit 1ce6614, whose ``make eco`` built the released database.

The views of the minimal ECO were written by ``make -j3 views`` from the ECO database that
sign-off passed at 3716c6b, in the checkout of that run with its checkout at 1194802, and ``make
check-views`` printed 44 PASS lines and no FAIL. Its summary lines:

.. code-block:: text

   SS: trk_data[0] from clk 461.7 ps; road_data[0] setup clk -16.5 ps, hold clk 119.7 ps
   TT: trk_data[0] from clk 331.9 ps; road_data[0] setup clk -34.3 ps, hold clk 101.2 ps
   FF: trk_data[0] from clk 258.4 ps; road_data[0] setup clk -40.0 ps, hold clk 89.7 ps

In the fresh clone of commit bdc2767 whose single ``make signoff`` rebuilt the frozen design and
the minimal ECO (the record of one clean checkout), ``make -j3 views`` and ``make check-views``
ran again at commit 70a08d8 after that run: 44 PASS lines, no FAIL, and the same three lines.

These differ from release 1.0's by 0.6 ps or less at the ports shown; the rest of this document
describes views of either database. The timing models are written in a session for each corner (above, the
``make`` recipe), so the fast model carries the fast clock-to-output.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - file
     - content
     - made by
   * - ``cessnock_rrd.gds``
     - layout
     - a copy of the routed database's GDS
   * - ``cessnock_rrd.lef``
     - abstract with outline, pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``cessnock_rrd.v``
     - flat netlist without supplies
     - ``write_verilog``, taps and fillers left out
   * - ``cessnock_rrd_pg.v``
     - flat netlist with ``VDD`` and ``VSS`` on every cell
     - ``write_verilog -include_pwr_gnd``, taps and fillers left out
   * - ``cessnock_rrd_SS.spef``, ``cessnock_rrd_FF.spef``
     - parasitics of every signal net
     - ``extract_parasitics`` with the kit update's OpenRCX rules
   * - ``cessnock_rrd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode
     - ``write_timing_model``, one session for each corner
   * - ``cessnock_rrd_func.sdc``, ``cessnock_rrd_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` after the mode's constraints are read on the layout

The timing models are made at the kit's corners with the platform's Liberty of that corner and
the two register-file views.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - corner
     - standard cells
     - conditions
     - parasitics
   * - SS
     - ``WC_NLDM_LIB_FILES``
     - 0.63 V, 100 C
     - ``cessnock_rrd_SS.spef``
   * - TT
     - ``TC_NLDM_LIB_FILES``
     - 0.70 V, 25 C
     - ``cessnock_rrd_SS.spef``
   * - FF
     - ``BC_NLDM_LIB_FILES``
     - 0.77 V, 0 C
     - ``cessnock_rrd_FF.spef``

Abstract
========

The signal pins are those of the routed database, on M4 and M6 at the east and west edges and
on M5 and M7 at the north and south edges. ``VDD`` and ``VSS`` are the block's M8 and M9 mesh
stripes, where the chip grid connects. Every layer that the block uses, M1 to M9 and the
threshold-voltage layers, is obstructed over the whole outline, so the integrating level routes
nothing across the block and reaches the supplies only on the pin shapes. The abstract carries
no antenna figures, because OpenROAD writes none, so nets that the chip routes to the block's
inputs are not protected by it.

Netlists
========

Both netlists are flat and keep the layout's instance names, which Verilog escapes. Tap and
filler cells are left out, since they have no signal pins, and tie cells are kept. Neither
netlist therefore matches the GDS cell for cell, and layout-versus-schematic at the chip level
must take the block from its GDS.

Parasitics
==========

The kit update's extraction rules are the kit's with 10% more wire capacitance on M1 to M7. They
hold a single process model, so the slow and fast corners share one extraction and the two SPEF
files are the same. It is the extraction that the ECO's sign-off makes of the same database. The
SPEF has no supply nets.

Timing models
=============

Each model is written in a session that loads only its own corner. With several corners loaded,
``write_timing_model`` gives the fast model the slow corner's clock-to-output, which would hide
hold misses at the chip level. The functional constraints are read with ``test_mode`` and
``scan_en`` held at 0, and with ``set_driving_cell`` switched off, because the tool counts an
input's driving cell into every arc from that input, the clock's included. The clocks' source
latency is set to 0, so the block's own insertion delay is in every arc and the chip's clock
latency is added at the chip.

A model has the 1,778 signal pins of the abstract and ``VDD`` and ``VSS`` as ``pg_pin`` groups.
``write_timing_model`` lists the supplies as plain inputs, and the script rewrites them. The
arcs are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - arc
     - content
   * - setup and hold
     - from each synchronous input to the rising edge of its clock (``clk`` or ``hclk``), one
       value for rise and one for fall
   * - clock to output
     - from ``clk`` or ``hclk`` to each output, as tables against the output load
   * - combinational
     - from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp``
   * - clock tree
     - the least and the greatest insertion delay of ``clk`` and ``hclk``

The tool takes the port delays, the loads and the derates out of the constraints while it
measures, so the models carry no on-chip variation and the chip applies its own. ``rst_n`` has
only the bound of its ``set_max_delay``, as a setup arc to ``clk``. ``test_mode`` and ``scan_en``,
which the mode holds at 0, and ``ahb_htrans[0]``, which the slave does not read, have no arcs. The
scan inputs and outputs keep the arcs of their chain's first and last flops, although the pins
carry data only in scan shift. There is no model of the shift mode, which the chip times with the netlist,
the SPEF and the shift constraints. The models hold no power or leakage data. Their ``area`` is
the area of the cells and macros, not the outline, which the abstract gives.

The register files have a typical Liberty view only, which serves at every corner. The three
models and the constraints below are made from timing that includes the register files' clock
pins and paths, so every figure that rests on them is an estimate.

Constraints
===========

The committed constraints state each port budget from the mean clock arrival at the block's
registers, which the sign-off SDC procedure measures when the file is read. At the chip level that
measurement would cover every register of the chip, so the views hold the budgets resolved on
this layout. Each ``set_input_delay`` and ``set_output_delay`` names, as its reference pin, the
clock pin of the register nearest the mean arrival at both the slow and the fast corner, and
the chip prefixes the block's instance path to it. Sign-off chooses that register one corner at
a time, so a slack timed with these constraints can differ from sign-off's by a few
picoseconds. The driving cells, the loads, the derates, the case analysis of the mode and the
crossing exceptions are kept. The written file has none of the committed file's comments, and
the reason for each exception is given there.

Checks
======

``scripts/check_views.py`` fails when any of the files above is missing or empty, or when the
views disagree. It compares the abstract's signal pins and directions with the netlist's ports,
the supply netlist's ports with all the abstract's pins, each model's pins, directions and
``pg_pin`` groups with the abstract, and the SPEF's ports with the netlist's. It requires the
supply pins on M8 and M9 and the signal pins on M7 or below, a GDS structure of the block's
name, and every port and instance that the constraints name in the netlist. It requires every
clock-to-output and combinational arc of the SS model to be slower than the same arc of the FF
model at the port load of 10 fF, which fails on a fast model written with several corners
loaded. It prints the clock-to-output of ``trk_data[0]`` and the setup and hold of
``road_data[0]`` at each corner.
