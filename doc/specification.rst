==========================
CESSNOCK-RRD specification
==========================

CESSNOCK-RRD is the road resolver and duplicate remover of one phi sector of the track trigger.
It takes the roads that the associative memory has matched, stores their hits, sends every
one-hit-per-layer combination to the track fitter, keeps the best four fitted candidates of each
road, removes duplicate tracks against a window of recent tracks and sends the surviving tracks
east. A 512-bit stub bus from the data organizer to the next sector crosses the block in two
register stages. The chip holds four instances, one for each phi sector of a trigger tower.

The block is one flat level, ``cessnock_rrd``, in ASAP7 with eight register-file macros of the
kit. It runs on ``clk`` at 801.6 MHz, 20 times the 40.08 MHz bunch-crossing rate, and resolves
one candidate per cycle, which is 20 per bunch crossing. A 32-bit AHB-Lite slave on the 200 MHz
``hclk`` holds the settings and the counters. The design is about 50,000 cells, and the
one-cycle loop of the duplicate remover closes most easily when it is placed flat beside its
window, so no partition is hardened separately.

The ports, the stream formats, the register map and every rule that can be seen at the ports are
specified in the CESSNOCK-RRD interface specification. This document describes how the units
implement them, and the clocking, floorplan, power grid, test and timing of the block.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - unit
     - module
     - main storage
   * - road ingest
     - ``rrd_road_ingest``
     - input skid buffer, two stages of combination count, header queue of 16, six write
       buffers of two beats, 16 road slots, descriptor queue of 16
   * - layer store
     - ``rrd_layer_store``
     - six ``fakeregfile_64x64`` (``u_layer_store.u_ram[0..5]``)
   * - enumerator
     - ``rrd_enumerator``
     - active road, odometer, ``fit_out`` skid buffer
   * - ranker
     - ``rrd_ranker``
     - ``fit_in`` skid buffer, next and current road, four list registers, survivor queue of 8
       entries
   * - duplicate remover
     - ``rrd_duplicate_remover``
     - input register, four candidate copies, ring of ``WINDOW_DEPTH`` + 1 entries (29), slot
       counters, keep map of 128 bits
   * - track store
     - ``rrd_track_store``
     - two ``fakeregfile_128x64`` (``u_track_store.u_ram[0..1]``)
   * - track output
     - ``rrd_track_output``
     - ``trk`` skid buffer
   * - registers
     - ``rrd_registers``, ``rrd_ahb_slave``, ``rrd_register_shadow``
     - AHB-Lite slave, settings and snapshot registers on ``hclk``, counters and settings on
       ``clk``
   * - stub pipeline
     - ``rrd_stub_pipeline``
     - two stages of 513 flops

Road ingest
-----------

Road ingest receives the road stream from the west edge through a skid buffer with a registered
ready. The buffer is enabled only while a road slot is free and the settings are valid, so
``road_ready`` falls when all 16 slots are taken and stays low after a ``clk`` reset until the
settings have arrived.

A header beat is decoded in the cycle in which it leaves the skid buffer. Its six counts give the
number of hits that follow, the start of each layer in the packed hit words, whether the road is
malformed (a count above 8) and whether it will yield combinations. The missing-layer enable is
taken from the settings at the first header of an event and held until the next. Every header
taken receives the next value of the 8-bit road tag, malformed and empty roads included. A
header is taken only while a slot is free and the descriptor queue has room, whether or not the
road will use the slot.

A road that will yield at least one combination takes the lowest free slot, and its slot, counts
and road tag enter a header queue of 16 towards the enumerator. The queue has one entry for each
slot, so it cannot overflow. For every road the number of combinations is computed in two
pipeline stages, three pairwise products of the counts and then their saturated product, to keep
the multiplications out of one cycle. The road's descriptor then enters the descriptor queue.

The hit beats of the road are taken one per cycle while every layer that a beat touches has room
in its write buffer. The word masks of the next beat are worked out one beat ahead and
registered, so that the decision to take a beat starts at flops. Each layer has a buffer of two
beats, with a mask of the words that belong to the layer, and a writer that writes one hit a
cycle into its layer's macro, lowest word first. A slot is marked written when every non-empty
layer has written its last hit. A malformed road, or one that yields no combination, consumes
its beats and writes nothing.

Layer store
-----------

The layer store holds one ``fakeregfile_64x64`` for each layer behind the ``rrd_layer_store``
wrapper. Ingest and the enumerator address a hit as {slot, hit index}, 7 bits. The wrapper takes
bits [6:1] as the macro address and bit [0] as the half, so a slot is four 64-bit words and each
layer keeps up to 8 hits of 16 roads. A hit is written into both halves with the write mask set
on the half of its index. The half select of a read is registered with the read enable, so it
follows the macro's output register, which holds its data while the read enable is low. Both
macro clocks are tied to ``clk``.

A slot is written only after it has been allocated to a road, and it is allocated again only
after the enumerator has issued the read of the last combination of its previous road. The
enumerator reads a slot only after all its hits are written. A read and a write of one address
in one cycle therefore cannot occur. Assertions in the RTL top hold this for each of the six
macros, because the testbench cannot reach the macro pins, and the testbench runs them in every
run.

Enumerator
----------

The enumerator takes the next road from the header queue when the road's slot is written and the
active road has issued, or is issuing, its last read.

The active road is walked with an odometer over the layers that have hits, layer 0 fastest. An
empty layer has a limit of 0 and always passes the carry. The walk ends when the odometer wraps
or after the 64th combination. Each issue reads one word from every macro whose layer has
hits. At the next edge the macro output registers hold the words, the half is selected, the
missing layer's word is set to 32'hFFC0_0000, and the 208-bit combination is loaded into the
``fit_out`` skid buffer. The next road's first read is issued in the cycle after the previous
road's last read, so there is no bubble between roads while ``fit_out_ready`` is high. When the
skid buffer cannot take a word, no read is issued and the macro outputs hold the fetched one.
The slot is released at the edge that registers its last read.

The ``fit_out`` register and its skid buffer are loaded under ``fit_out_ready`` directly. A
registered ready would lose a word shown while ready falls, or send it twice when ready rises.

Descriptor queue
----------------

The road descriptor FIFO is the descriptor queue of road ingest, an ``rrd_fifo`` of 16 entries
of 40 bits in flops (``u_road_ingest.u_descriptor_queue``), and it has no instance of its own.
Every road, including one that yields no combination, pushes one descriptor into it two cycles
after its header. The descriptor carries the road's identity and its number of combinations past
the fitter to the ranker, which takes exactly that many candidates for it. A descriptor stays in
the queue until the ranker loads it into its next register, so at most 18 roads lie between
ingest and the ranker's current road.

Fitter link
-----------

The fitter link is the pair of streams on the north edge. Combinations leave from the
enumerator's output register, and candidates enter the ranker's skid buffer, whose ready is
registered. The fitter returns exactly one candidate for each combination, in order, after a
latency of its own choosing. The low three bits of the road tag and the last flag travel with
every candidate so that the ranker can check the framing.

Ranker
------

The ranker holds the next road and the current road in two registers loaded from the descriptor
queue. A descriptor without combinations is dropped unless it ends an event. Its close is then
added to the road in the next register, or to the road moving from there into the current
register in that cycle, and it becomes a road of its own only when the next register is empty.
The remover cannot tell a close folded in this way from a separate marker.

The current road takes the next candidates from the ``fit_in`` skid buffer, as many as its count.
A candidate whose chi-square is within the cut is inserted into a sorted list of four registers.
The insertion compares the new chi-square with the four held ones in parallel, and an equal
chi-square places the new candidate after the held one, so the earlier candidate ranks first. The
road's last candidate is taken only when the survivor queue has room for four. In that cycle the
list, from none to four survivors, is written into the queue, and the list is empty for the next
road in the following cycle. The queue holds 8 survivors and takes up to four a cycle, so one
candidate per cycle is taken for any mix of road lengths, and ``fit_in_ready`` does not fall at
road boundaries. A close marker that is a road of its own takes one cycle without a candidate.
The list registers have one clock gate, enabled when a candidate is taken, and each queue entry
has its own, enabled when the entry is written.

On the road that ends an event, the last survivor carries the close. When that road has no
survivor, a close marker is written alone. A candidate whose last flag or tag disagrees with the
current road sets the sticky framing error, and the road's count still decides where the road
ends. The cut is taken from the settings at the first candidate of an event and held until the
event's last road is done.

Duplicate remover
-----------------

The remover takes one survivor per cycle into its input register and compares it with a window of
the ``WINDOW_DEPTH`` most recently accepted tracks (28 in the package, allowed from 16 to 48). An
entry holds six hit IDs and the chi-square in gated flops, and a live bit and an open bit in
ungated ones. The input register holds the track word, with its layer mask formed as the survivor
is loaded. Beside it, four copies hold the hit IDs, a no-hit flag for each layer and the
chi-square, and each copy drives a quarter of the entries (8, 8, 8 and 5 of the 29). The copies
are kept through synthesis, or one register would drive every entry.

The window is a ring of ``WINDOW_DEPTH`` + 1 entries, 29 at depth 28. One entry is the spare, and
every survivor that is not a marker is written into it through that entry's clock gate. The gate
enable depends only on flops (the input register's valid and marker bits, the store-full flag and
the ring pointer). The decision then sets the spare's live and open bits, clears the live bit of
every duplicate and advances the pointer. When the window is full, the entry after the spare,
which is the oldest, becomes the next spare and is displaced. Its open bit is cleared, and it
keeps its live bit as the spare for one cycle, in which the keep map takes it. A dropped survivor
leaves the pointer where it is, so the next one overwrites the spare. The loop ends on the live
and open bits, the pointer and the fill count, none of which has a clock gate, and never on a
clock-gate enable.

The loop runs from the candidate copies and the window flops to those flops in one cycle:

#. each hit ID bit fans out to a quarter of the entries,
#. a 10-bit equality for each layer and entry, ignored where the copy's no-hit flag is set,
#. a sorting network that turns the six equal bits into a thermometer code (bit *k* set when at
   least *k* + 1 layers are equal), ANDed with a one-hot mask of the threshold,
#. the chi-square comparison with every entry, in parallel with the count,
#. a reduction over all live and open entries to the accept decision,
#. the update of the live and open bits, the pointer and the fill count.

Splitting the loop would let a duplicate pass, because the next survivor must see the updated
window. The threshold is decoded combinationally into a 6-bit one-hot mask (bit *k* set when the
threshold is *k* + 1), which is registered when the first item of an event is loaded into the
input register, so the decode never lies on the loop.

A close, on a survivor or on a marker, clears every open bit after that item's own decision,
including the bit of a track accepted in the same cycle. Entries of a closed event are never
compared again, and their tracks become eligible for output.

The track-store slot of a window entry is not stored, because entries and slots advance
together. Four 8-bit counters locate them: the slots written, the end of the eligible slots, the
first slot still in the window and the slots read out. The survivor's track word is written into
the next free slot for every survivor that is not a marker, whatever the decision, and a dropped
survivor's word is overwritten by the next one. The decision therefore never reaches a macro
input. The remover stalls, markers included, while 128 written slots have not been read out.

Track store
-----------

The track store is two ``fakeregfile_128x64`` side by side, 128 slots of one 128-bit track word,
with the low 64 bits in ``u_ram[0]`` and the write mask all ones. A slot becomes eligible for
output when its entry is displaced or its event is closed. The keep flag of an eligible slot is
its entry's live bit while the entry is in the window, and its keep-map bit after displacement.
The keep-map bit is written in the cycle after displacement from the live bit after that
cycle's clears, so a track displaced and removed in the same cycle is not sent.

Slots are accepted, displaced and closed in slot order, so the eligible slots always form an
unbroken run from the read pointer. When the store is full, at most ``WINDOW_DEPTH`` of its
slots are still in the window, so at least 100 are eligible and the output can drain the store
without waiting for the remover.

Track output
------------

The track output follows the read pointer over the eligible slots. A slot whose keep flag is
clear is skipped in one cycle without a read. A kept slot is read from both macros, and the
macro outputs hold the word until the ``trk`` skid buffer takes it. The skid buffer is loaded
under ``trk_ready`` directly for the reason given for ``fit_out``.

Registers
---------

``rrd_ahb_slave`` holds the AHB-Lite slave and the register map on ``hclk``. Its responses
come from flops. The address phase alone decides every response except that of a 32-bit write
to THRESHOLD, whose value is known only in the data phase. Such a write gets one wait state, in
which ``ahb_hwdata`` is checked and the OKAY or the first cycle of the ERROR is registered.

``rrd_register_shadow`` holds on ``clk`` the five event counters, the two sticky errors and the
settings seen by the units. The counters and errors take their events through one register
stage. Settings cross to ``clk`` by a four-phase handshake with the data held stable. After any
reset of the ``clk`` domain its side raises a level reload request, keeps ``cfg_valid`` low, and
so ``road_ready`` low, until a full set has arrived, and ignores both requests from ``hclk``
until it has seen them low. Counters cross to ``hclk`` by a snapshot handshake, and the status
bits through two-flop synchronizers. The crossings are listed under clocking.

Until the first set arrives the ``clk`` side holds the reset values of the settings, so every
unit sees a known value from reset on.

Stub pipeline
-------------

The stub pipeline is two register stages of a valid bit and 512 data bits. Stage 1 loads every
cycle. Stage 2 loads its valid every cycle and its data through one ``rrd_clock_gate`` enabled by
the registered stage-1 valid, whose output the clock tree buffers to the 512 flops. Neither stage
is reset, so the latency is exactly two cycles in every state, including reset. Gating stage 1
on ``stub_in_valid`` would put a clock-gate enable behind the south pins, which the 462 ps left
there cannot hold.

Pipeline
========

A road flows west to east through the block:

#. the road beat is registered in the ingest skid buffer,
#. the header is decoded and a slot allocated, or the hit beat is pushed into the write buffers
   of the layers it touches,
#. the header of a road with combinations is queued for the enumerator, and the combination
   count is computed in two stages and the descriptor queued,
#. each write buffer writes one hit a cycle into its macro,
#. after the road's last write, the enumerator issues one read a cycle to every macro,
#. the read data is selected and loaded into the ``fit_out`` register,
#. after the fitter's latency, the candidate is registered in the ``fit_in`` skid buffer,
#. the ranker inserts it into the sorted list, and the road's list moves into the survivor queue
   with its last candidate,
#. the remover loads the survivor into its input register and decides on it in the next cycle,
   writing the track store at the same edge,
#. once eligible, the slot is read and its word registered in the ``trk`` output stage.

Every output is driven from a flop. Four ``clk`` outputs (``road_ready``, ``fit_out_valid``,
``fit_in_ready`` and ``trk_valid``) pass through an AND with the synchronized reset, and
``ahb_hreadyout`` and ``ahb_hresp`` through a gate with ``hresetn``, as described under clocking
and reset. Every ``clk`` input lands in a flop with at most a skid buffer's select or load enable
in front of it. The AHB inputs pass through the address decode and the threshold check. The
latencies from a road's header to its first combination and from a candidate to its track are to
be measured from the testbench and entered here. Latency is not a requirement of the block, and
only the stub pipeline has a fixed one.

Internal formats
================

The formats seen at the ports (hit word, road beats, combination, candidate and track word) are
in the interface specification. The internal words are these.

Layer-store word, 64 bits, at macro address {slot, hit index [2:1]} of layer *L*'s macro:

==========  ======================================================
bits        field
==========  ======================================================
[31:0]      hit word of an even hit index
[63:32]     hit word of an odd hit index
==========  ======================================================

Road descriptor, 40 bits:

==========  ======================================================
bits        field
==========  ======================================================
[15:0]      road ID
[23:16]     event tag
[30:24]     number of combinations, 0 to 64
[31]        event-end
[39:32]     road tag
==========  ======================================================

Survivor, between the ranker and the remover:

==================  ==========================================================
field               width and meaning
==================  ==========================================================
parameters          80, five 16-bit track parameters as in the candidate
chi-square          16
road ID             16
event tag           8
hit IDs             60, layer *L* at [10 *L* +: 10]
close               1, last survivor of an event
marker              1, close without a track
==================  ==========================================================

The remover forms the layer mask of the track word from the hit IDs.

Window entry: six hit IDs (60) and the chi-square (16) in gated flops, live and open in ungated
flops.

Track-store word: the 128-bit track word, bits [63:0] in ``u_ram[0]`` and bits [127:64] in
``u_ram[1]``, at the slot address.

Clocking and reset
==================

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 38

   * - clock
     - func
     - shift
     - uncertainty hold, setup
     - drives
   * - ``clk``
     - 1247.5 ps (801.6 MHz)
     - 10 ns
     - 8 ps, 37 ps
     - datapath, eight macros, stub pipeline, counters
   * - ``hclk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - 8 ps, 150 ps
     - AHB-Lite slave and the ``hclk`` side of the crossings

The two clocks are asynchronous. The modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and
``shift`` (both at 1, both clocks at 100 MHz). Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV on cells and nets and 10% on the macros, whose Liberty is typical
only.

``clk`` enters at the middle of the south edge and is built as one tree of ``BUFx12``. Once it
is built, each read and write clock pin of the eight macros gets its own copy of the nearest leaf
buffer, driven from the net one level above that leaf, so the register files are clocked one
``BUFx12`` stage ahead of the flops around them. This holds their write data, which comes mostly
from gated flops whose branches the tree builder places about 35 ps early at FF, clear of the
register files' 50 ps hold time. On the frozen layout, timed with the Liberty, extraction and
constraints of sign-off's own timing runs in the clean checkout of commit bdc2767
(``make macro-clock``, ``runs/excerpts/macro_clock_ss_bdc2767.txt`` and
``runs/excerpts/macro_clock_ff_bdc2767.txt``), a leaf stage takes 26 to 38 ps at SS and 15 to 22 ps
at FF, and the macro clock pins arrive 18 to 43 ps at SS and 10 to 29 ps at FF before the flops
on the leaves next to their own buffers. The register files' Liberty is typical only, so their
pin loads in these figures are estimates. ``hclk`` enters on the east edge and
has its own small tree in the east. Every clock gate is an ``rrd_clock_gate``, a wrapper around
the kit's ``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``. There are 44 at depth 28: one
for each of the 29 window entries, one for the remover's input register and one for each of its
four candidate copies, one for the ranker's list and one for each of its eight survivor-queue
entries, and one for stub stage 2. Every flop behind them holds data without a reset. The live
and open bits of the window, which are reset, have no clock gate. A clock gate in front of flops
that are reset must also be enabled by the reset, or those flops would miss it.

Every flop is reset synchronously or not at all, because the scan flops of ASAP7 have no
asynchronous reset. The only flop of the kit with an asynchronous reset has no scan input.
Control and valid flops are reset and data registers are not.

``rst_n`` resets the ``clk`` domain. It passes through ``rrd_reset_sync``, a two-flop
synchronizer, so its fall and its rise both reach the logic at the second ``clk`` edge. It is not
asserted asynchronously, because every flop resets synchronously and an asynchronous assertion
would gain nothing. ``clk`` must therefore run while ``rst_n`` is low, and ``rst_n`` must be low
for at least four cycles. In test mode the synchronizer is bypassed and ``reset`` follows
``~rst_n`` directly, so the tester controls reset and the shifted contents of the synchronizer
flops never reach the reset net.

The valid and ready flops of the ports reset at the first edge at which ``reset`` is high, one
edge after it rises. To keep that cycle free of transfers, the top ANDs ``road_ready``,
``fit_out_valid``, ``fit_in_ready`` and ``trk_valid`` with ``~reset``, so no port offers or
accepts a transfer in any cycle in which the logic behind it is in reset. The output paths of
these four ports therefore include the ``reset`` net from the synchronizer to the AND beside the
port.

``hresetn`` resets the ``hclk`` domain. The AHB fabric releases it synchronously to ``hclk``, so
it is used directly as a synchronous reset, and the slave takes an address phase in the first
cycle after it rises. A synchronizer here would lose that first transfer. The slave's response
flops take their reset values at the first ``hclk`` edge with ``hresetn`` low, so the top forces
``ahb_hreadyout`` high and ``ahb_hresp`` low with ``hresetn`` itself from the start of the reset.

The reset X-check (``scripts/reset_xcheck.py``) simulates the RTL in Icarus from unknown flops,
releases both resets, reads ID and sends one road through to a track. It holds ``road_ready``,
``fit_out_valid``, ``fit_in_ready``, ``trk_valid``, ``stub_out_valid``, ``scan_out``,
``ahb_hreadyout`` and ``ahb_hresp`` to known values from the end of reset, and the data of
``fit_out``, ``trk`` and ``ahb_hrdata`` whenever they are valid. Icarus has no concurrent
assertions, so that run leaves out the memory assertions of the top. It runs on the RTL only,
since ``scan_out`` of a stitched netlist is not defined in ``func``.

The crossings between the two domains are these:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - crossing
     - direction
     - method
   * - settings
     - hclk to clk
     - four-phase request and acknowledge, each through a two-flop synchronizer. The 20-bit
       held word is stable while the request is high and is captured by an enable.
   * - reload request
     - clk to hclk
     - level through a two-flop synchronizer, high from a ``clk`` reset until a set has been
       captured
   * - ``clk`` side blocked
     - clk to hclk
     - level through a two-flop synchronizer, high from a ``clk`` reset until both requests
       have been seen low. The ``hclk`` side withdraws its requests while it sees it.
   * - snapshot
     - both
     - four-phase request and acknowledge. The five 32-bit counters are copied into a held set
       on ``clk`` and captured on ``hclk`` by an enable.
   * - status
     - clk to hclk
     - ``clk`` domain in reset (registered once on ``clk``), format error and framing error,
       each a level through a two-flop synchronizer

Every path between the clocks starts from a flop and is bounded by a maximum delay of one
``clk`` period (1247.5 ps) without clock latency, and its hold check is removed. The bound keeps
the held data settled before the request that enables its capture can pass the two-flop
synchronizer. No crossing is a false path for setup.

Floorplan
=========

The die is a rectangle 1.3 wide to 1 tall, sized for 52% utilization. The data flow runs from
west to east, with a detour to the fitter on the north edge and back.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west edge, middle
     - road ingest under the ``road_`` pins
   * - west third
     - layer store as two columns of three macros, pins facing a central channel that holds the
       ingest write buffers, the enumerator's read logic and the macros' hold buffers
   * - north, centre-west
     - ``fit_out`` register under the ``fit_out_`` pins, then the ``fit_in_`` pins and the
       ranker's input
   * - centre to east
     - ranker and the duplicate-remover window
   * - east
     - track store as a column of two macros, pins facing west to the remover, and a channel of
       16 um to the east edge for the track output and the registers
   * - west third, south and north bands
     - stub stage 1 in a band along the south edge under the ``stub_in_`` pins, stage 2 and its
       clock gate in a band along the north edge under the ``stub_out_`` pins

The stub bands are exclusive regions across the west third. Each is sized for its 513 scan flops
at 75% density and kept six rows away from its edge, so the port buffers have room between the
pins and the band. The layer-store columns fill the height between the bands. The macros have
every signal pin on their left edge in M4, and their supply pins are horizontal M4 stripes across
their width. The west column stands 4 um from the core edge and is mirrored about the vertical
axis (``MY``). The east column is placed unrotated (``R0``) against the east end of the west
third, so both columns face the channel. The track store is placed ``R0`` around the middle of the core
height, pins facing west, with its two macros one pair of 1 um halos apart: the floorplan rounds
their pitch up to whole rows and the macro placement snaps it to its grid, which leaves them
2.016 um apart. Rows stop 1 um short of every macro.

Pins on the north and south edges are placed on M5 and M7, and pins on the west and east edges on
M4 and M6. Each interface has its own stretch of its edge, in bit order, so that wide buses stay
straight:

=======  ============================  ==================================================
edge     stretch of the die edge       ports
=======  ============================  ==================================================
north    0 to 1/3 from the west        ``stub_out_``
north    1/3 to 0.58                   ``fit_out_``
north    0.58 to 0.82                  ``fit_in_``
south    0 to 1/3 from the west        ``stub_in_``
south    middle, 2 um                  ``clk``, ``rst_n``
south    0.55 to 0.95                  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
west     0.25 to 0.75 from the south   ``road_``
east     0.1 to 0.46 from the south    ``ahb_``
east     0.46 to 0.5                   ``hclk``, ``hresetn``
east     0.5 to 0.9                    ``trk_``
=======  ============================  ==================================================

Signals route on M2 to M7. The 512 stub wires between the two bands spread over the whole west
third on the vertical layers M5 and M7. Over the macros M5 also carries the macros' supply
straps, so the stub does not rely on the M5 tracks there.

Power grid
==========

The rails on M1 and M2 (0.018 um wide, on the row boundaries) are lifted by M5 straps (0.12 um
wide, one of each rail every 5.4 um, the two rails interleaved) straight to the mesh on M8 and M9
(1.6 um wide, one of each rail every 10.8 um, interleaved). The block's supply pins (``VDD`` and
``VSS``) are on the M8 and M9 mesh. M6 and M7 carry no supply and are left to signals and the stub
bus. Each macro has its own M5 straps, one of each rail every 1.2 um across its M4 supply stripes,
tied to the M8 mesh above. The M5-to-M8 via stacks have at most six rows of cuts, so that their M6
landing pad stays within the 0.64 um that M6 allows across its direction. The two track-store
macros stand one pair of 1 um halos apart, so that no row, and no strip of grid, lies between
them. The platform gives M8 and M9 no resistance, which stops the grid analysis, so the flow sets
them from the extraction rules.

Static IR drop is held to 2.5% of the supply on each rail, 17.5 mV at the 0.7 V typical corner,
for the drop on ``VDD`` and the rise on ``VSS`` each. The macros are counted at 4 mW for each
``fakeregfile_64x64`` and 6 mW for each ``fakeregfile_128x64``, 36 mW together, which is 51 mA at
0.7 V. The logic's power comes from the sustained workload of the testbench. Sign-off measured
93.6 mW in all, of which it gives 71.6 mW to the macros from their typical Liberty, and a drop of
1.67% (11.7 mV) on each rail (estimates, whole sign-off of commit ee6f1ad). The 2.5% is the
block's share of the chip's drop, and the chip's own grid adds its drop to it.

Design for test
===============

Every flop is a scan flop. Synthesis maps to the kit's plain flops, and at the floorplan the flow
replaces each by its scan twin of the same drive (``SDFH``), with ``SE`` on ``scan_en``. The 16
chains are stitched after global placement, in placement order, so the scan wiring stays short.
Chains 0 to 14 take equal shares of the ``clk`` flops in stripes from west to east, each walked
up one half of its stripe and down the other in rows of about 2 um. Chain 15 takes every ``hclk``
flop. No chain mixes clocks, so no lockup latch is needed. In the RTL ``scan_in`` drives nothing and
``scan_out`` is tied to 0. In the stitched netlist each ``scan_out`` pin is driven by the last
flop of its chain, so in ``func`` it follows that flop and may be unknown until the flop first
loads. ``scan_out`` is defined only in ``shift``.

No chain ends on the first stage of a synchronizer, because that stage can be metastable in
functional mode and would then drive a scan output port. A chain that would end on one is
rotated until it does not. The clock gates pass the clock while ``scan_en`` is high, so every gated
flop shifts. ``test_mode`` bypasses the reset synchronizer. The chain lengths of the first
placed run are given under sizes and margins. The scan shift simulation
(``scripts/scan_shift.py``) writes the netlist of the stitched database, traces the 16 chains
from ``scan_in`` and shifts a pattern through all of them with both clocks at 100 MHz, ``hclk``
a quarter period behind ``clk`` so that a chain that mixes clocks loses a bit. It passed on the
first placed run.

Test of the macros is out of scope. They contain no scan cells and have no test bypass, so
their contents and the paths from their read data to the next flops are not covered by scan
tests.

Timing budget
=============

Port budgets count from the mean clock arrival at the registers. The time left inside the
block is the period less the external delay, the 37 ps setup uncertainty and 62 ps that a port
register may sit from the mean arrival (5% of the period), rounded down to whole picoseconds:

===================  ==============  ================  ============
interface            edge            external delay    left inside
===================  ==============  ================  ============
road ingest          west            560 ps            588 ps
fitter link          north           500 ps            648 ps
track output         east            625 ps            523 ps
stub bus             south, north    686 ps            462 ps
AHB-Lite (hclk)      east            2.0 ns            2.6 ns
hresetn, chain 15    east, south     2.0 ns            2.6 ns
test ports on clk    south           499 ps (40%)      649 ps
every port, shift                    4.0 ns (40%)
===================  ==============  ================  ============

The ``hclk`` rows use its 150 ps uncertainty and 250 ps of skew, 5% of its 5 ns period. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. In ``func``
``rst_n`` is asynchronous and reaches only its synchronizer, so it is bounded by a maximum delay
of one ``clk`` period instead of a budget. On every ``clk`` interface the port-side logic is one
flop and its wire, and for ``road_ready``, ``fit_out_valid``, ``fit_in_ready`` and ``trk_valid``
also the AND with ``reset``, whose net runs from the reset synchronizer. These budgets are met by
placement near the pins. The stub pipeline has a whole cycle between its stages to cross the
die.

In ``func``, ``ahb_hreadyout`` and ``ahb_hresp`` are the only outputs with a path from an input,
which is ``hresetn`` through one gate each. That path has 5,000 - 2,000 - 2,000 - 150 = 850 ps.
The threshold check of a write lies between flops in the write's wait state. In ``shift``,
``rst_n`` reaches the four reset-qualified ``clk`` outputs through the bypassed synchronizer,
with 10,000 - 4,000 - 4,000 - 37 = 1,963 ps.

The remover loop was planned as the critical path. The estimate below is for SS in LVT at depth
32, with the loop ending on the live-bit flops:

========================================================  ========
item                                                      ps
========================================================  ========
clock period                                              1247.5
setup uncertainty                                         37
time available                                            1210.5
logic and wire of the loop (estimate)                     980
5% derate on it                                           49
setup of the live-bit flop (estimate)                     30
margin left for the kit ECO                               about 150
========================================================  ========

The margin covers the 10% more wire capacitance and the loss of the SLVT cells of x1 drive or
less in the kit ECO. The spare-entry ring removed the clock-gate setup from the loop, and the
decoded threshold about 130 ps of the count. At depth 48 the fanout grows by half and the
reduction by one level, about 115 ps more by the same estimate, which would leave about 35 ps for
the ECO.

The placed loop study (run record "Remover loop at depths 32 and 48") placed the remover alone
at SS with the kit update's banned cells and 10% more wire capacitance. The loop took 947 ps with
derate and setup at depth 32, about 110 ps less than estimated, and left 263.1 ps at depth 32
and 167.3 ps at depth 48, so the loop bounds no depth from 16 to 48. In the first placed run,
depth 28, the worst setup path at SS (+145 ps, placement parasitics and ideal clocks) runs from
the road skid buffer through the header decode into the header queue of road ingest, and not
through the loop.

The macros' Liberty is typical only, with a read 218 ps after the clock and 50 ps of setup and
hold at every corner, so every figure that rests on it is an estimate. With the 10% derate on
the macros, a read leaves about 970 ps for the select and the register that follows it. The
50 ps hold holds at FF as well, so about 630 switching macro inputs need one or two delay cells
each, about 1,300 cells (estimate). The first placed run, depth 28, had no hold repair yet and
showed -12.6 ps of hold slack at FF on the write data of the track store, against the macros'
50 ps hold. The hold-buffer count is to be measured after hold repair, which the flow runs once
the clock tree is built.

The timing exceptions are these, each with its reason in the constraints:

* ``test_mode`` and ``scan_en`` are set by case analysis, to 0 in ``func`` and to 1 in
  ``shift``,
* in ``func``, ``rst_n`` has a maximum delay of 1247.5 ps and no hold check,
* every path between ``clk`` and ``hclk`` has a maximum delay of 1247.5 ps without clock latency
  and no hold check, as described under clocking.

Sizes and margins
=================

The sizing parameter is ``WINDOW_DEPTH``. It is set from the first synthesis to bring the cell
count nearest 50,000, but never above the depth whose loop closes at SS with the post-ECO cell
set and 10% more wire capacitance. Throughput does not depend on it. The package sets 28. ORFS
synthesis at SS gave these counts:

=====  ======================
depth  cells after synthesis
=====  ======================
32     51,676
28     50,383
26     50,523
=====  ======================

ABC's result varies by a few hundred cells from one depth to the next, so the count does not fall
evenly with the depth, and 28 is the depth nearest 50,000. The placed loop study left 263.1 ps
at depth 32 and 167.3 ps at depth 48 with the kit update's cells and capacitance, so the loop
bounds no depth from 16 to 48 and the count decides. At depth 28 the ring has 29 entries, the
candidate copies drive 8, 8, 8 and 5 of them, the remover has 34 clock gates, and at least 100
of the 128 track-store slots are eligible when the store is full.

The core area was derived from the cells and the macros at 52% utilization before the first
synthesis:

=================================================  ===============
item                                               area
=================================================  ===============
standard cells, about 50,000 (estimate)            6,300 um2
six ``fakeregfile_64x64``, 8.36 x 28.0 um each     1,404 um2
two ``fakeregfile_128x64``, 8.36 x 33.6 um each    562 um2
cells and macros                                   8,266 um2
core at 52%                                        15,897 um2
core at 1.3 to 1, width x height                   143.8 x 110.6 um
planned core                                       145 x 111 um
=================================================  ===============

About 1,300 hold buffers of 0.06 to 0.07 um2 each add 80 to 95 um2 (estimate). The flow sizes
the core from the synthesized netlist at 52% and leaves 2.0 um below and above the core and
2.6 um on either side, so the planned die is about 150.2 x 115.0 um (estimate), still 1.3 to 1.

The first placed run, depth 28, gave the figures below. They come from placement with
estimated parasitics and ideal clocks, before the clock tree and routing.

==========================================  ====================  ============================
figure                                      target or estimate    first placed run, depth 28
==========================================  ====================  ============================
cells after synthesis                       about 50,000          50,383
flops                                                             11,359, every one a scan
                                                                  flop
area after synthesis                        8,266 um2             8,870 um2 (1,931 um2 macros,
                                                                  6,939 um2 standard cells)
die                                         150.2 x 115.0 um      154.45 x 118.80 um
die aspect, width to height                 1.3                   1.3000
utilization at the floorplan                52%                   52.2%
utilization placed                                                57.2%
SLVT share of the cells                     at most 32%           12.1% after synthesis,
                                                                  7.0% placed
setup WNS at SS                             0 or more             +145 ps
hold WNS at FF, before hold repair                                -12.6 ps
global-route overflow                       none                  none
scan chains on ``clk``                      15, balanced          739 to 740 flops each
scan chain on ``hclk``                      1                     262 flops
==========================================  ====================  ============================

The macro area in the table is that of their Liberty views, whereas their outlines cover
1,966 um2. The standard cells came out about 10% above the estimate, so the die is about 3%
larger than planned in each direction. The timing budget names the worst setup and hold paths.
The slack with the clock tree and routed parasitics and the sign-off figures are still to be
measured.

Global routing of the first placed run, depth 28, used the routing layers as follows, without
overflow on any layer:

=====  =====  =====  =====  =====  =====
M2     M3     M4     M5     M6     M7
=====  =====  =====  =====  =====  =====
39%    41%    14%    21%    7%     5%
=====  =====  =====  =====  =====  =====

The stub wires need 512 vertical tracks across the die. The west third is about 49.7 um wide,
which gives about 1,035 M5 tracks at a pitch of 48 nm and 775 M7 tracks at 64 nm, about 1,810
in all for the stub and the vertical wiring of the west third. Over the two macro columns,
16.7 um wide, only 609 of them lie, and the macros' straps take a share of those, which is why
the stub is spread over the whole third.

In the first placed run the flow's rules gave stub bands of 49.7 x 5.1 um (19 rows), 7.5 um
between the macros of each layer-store column and a channel of 29.0 um between the columns.

The pins per edge follow from the ports:

========  ============================================================  =====
edge      ports                                                         pins
========  ============================================================  =====
north     ``stub_out_`` 513, ``fit_out_`` 210, ``fit_in_`` 162           885
south     ``stub_in_`` 513, ``clk``, ``rst_n``, ``scan_en``,            549
          ``test_mode``, ``scan_in`` 16, ``scan_out`` 16
west      ``road_`` 130                                                 130
east      ``trk_`` 130, AHB 82, ``hclk``, ``hresetn``                    214
========  ============================================================  =====

The 513 ``stub_out_`` pins lie over the west third. At every second track of M5 and M7 that
51.5 um stretch of the edge has about 930 places, so they fit with room for the fitter pins to
start east of them. The 372 fitter pins need about 20 um of the north edge at the same density.

RTL freeze
==========

The RTL is frozen at commit 6aa2e53, the last change to ``rtl/`` and ``macros/``, with
``WINDOW_DEPTH`` at 28. Sign-off reads the frozen design as follows (whole sign-off of commit
ee6f1ad):

==============================  ==========================================
figure                          frozen value
==============================  ==========================================
cells after synthesis           50,375
registers                       11,359
die                             154.448 x 118.802 um, 18,349 um2
core                            149.202 x 114.480 um, 17,081 um2
utilization at the floorplan    52%, sized from the synthesized netlist
==============================  ==========================================

The outline, the pins and the macros' places are kept from here on, and the kit ECO works on
this outline. A later change to the RTL needs a reason from a report, a review finding or a
failing test, and is made as an ECO.

Kit ECO
=======

After the first sign-off a kit release arrives and is taken by an ECO on the signed-off
database. It bans every SLVT cell of x1 drive or less and every three-group AOI and OAI cell in
any threshold voltage, and it raises the wire capacitance of M1 to M7 by 10%. A script derives
the do-not-use list and the scaled extraction and layer RC from the installed kit. The frozen
flow already keeps every cell below x1 drive out, so of the SLVT cells only those of x1 drive
are left for the ECO to replace.

The ECO replaces every banned instance by allowed cells of the same function, repairs setup,
hold and design rules with the do-not-use list and the scaled RC, places only what changed,
routes every signal net again from the global route's guides, repairs once more on its own
routed extraction with the scaled rules, and routes what that repair changed. The outline, the pins, the macros, the power grid
and the two-cycle stub latency stay as they are, and the RTL is not changed. The ECO has its own
sign-off configuration with the same limits. The frozen design keeps SLVT under 32% of the
cells (7.0% placed in the first placed run), starts at 52% utilization and leaves slack in the
remover loop, which kept 263.1 ps at depth 32 in the placed loop study with the kit update
already applied, so that the ECO has room and time to work with.

Banned cells
------------

The script reads the cell names of the kit's slow-corner Liberty files. Every name ends in its
threshold voltage (``_ASAP7_75t_L``, ``_R``, ``_SL`` or ``_SRAM``) and gives its drive after the
last ``x`` of the base name, where ``xp`` marks a fraction, so ``xp25``, ``xp33``, ``xp5``,
``xp67`` and ``x1`` all count as x1 or less. A group is one digit of an AOI or OAI name
(``AOI211`` has three). The release names only AOI and OAI cells, but the compound inverting
gates are built from three or four such groups, and they are banned as well because the wider
reading is the safe one for a kit release.

==========================  =================================================  =====
class                       names                                              cells
==========================  =================================================  =====
SLVT of x1 drive or less    ``_SL``, drive ``x1`` or any ``xp``                  104
three-group AOI and OAI     ``AOI`` or ``OAI`` and three digits, every Vt         80
compound three-group gates  ``A2O1A1I``, ``A2O1A1O1I``, ``O2A1O1I``, every Vt     16
==========================  =================================================  =====

The classes overlap in SLVT, and the do-not-use list of the installed platform holds 176 of its
835 cells. The script writes no list when a name has no threshold voltage suffix, an SLVT name
has no drive, a class is empty, or a threshold voltage has no three-group or compound cell,
because the names are then not those described here. The frozen design contains no compound
gate, as the flow's own do-not-use list bars every ``xp`` cell, so the wider reading changes no
instance.
