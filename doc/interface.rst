======================================
CESSNOCK-RRD interface specification
======================================

CESSNOCK-RRD has four streams on ``clk``, a stub bus that passes through it on ``clk``, and an
AHB-Lite slave on ``hclk``. Roads arrive from the associative memory on the west edge,
combinations go to the track fitter and candidates come back on the north edge, and tracks
leave on the east edge. The two clocks are asynchronous. Everything a testbench needs to
predict the block's outputs from its inputs is given here.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 14 44

   * - port
     - dir
     - width
     - clock
     - in reset
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - 801.6 MHz datapath clock
   * - ``rst_n``
     - in
     - 1
     - clk
     -
     - sector reset, active low, through a two-flop synchronizer except in test mode
   * - ``hclk``
     - in
     - 1
     -
     -
     - 200 MHz AHB clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     -
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     -
     - 1 bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 16
     -
     -
     - scan chain inputs, chains 0 to 14 on ``clk``, chain 15 on ``hclk``
   * - ``scan_out``
     - out
     - 16
     -
     -
     - scan chain outputs, defined only in scan shift. Tied to 0 in the RTL. In the stitched
       netlist each shows the last flop of its chain in functional mode, unknown until that
       flop first loads.
   * - ``road_valid``
     - in
     - 1
     - clk
     -
     - road beat offered
   * - ``road_ready``
     - out
     - 1
     - clk
     - 0
     - road beat can be taken
   * - ``road_data``
     - in
     - 128
     - clk
     -
     - road beat
   * - ``fit_out_valid``
     - out
     - 1
     - clk
     - 0
     - combination offered
   * - ``fit_out_ready``
     - in
     - 1
     - clk
     -
     - fitter takes the combination
   * - ``fit_out_data``
     - out
     - 208
     - clk
     - not reset
     - combination
   * - ``fit_in_valid``
     - in
     - 1
     - clk
     -
     - candidate offered
   * - ``fit_in_ready``
     - out
     - 1
     - clk
     - 0
     - candidate can be taken
   * - ``fit_in_data``
     - in
     - 160
     - clk
     -
     - candidate
   * - ``trk_valid``
     - out
     - 1
     - clk
     - 0
     - track offered
   * - ``trk_ready``
     - in
     - 1
     - clk
     -
     - receiver takes the track
   * - ``trk_data``
     - out
     - 128
     - clk
     - not reset
     - track word
   * - ``stub_in_valid``
     - in
     - 1
     - clk
     -
     - stub word present, must be 0 while ``rst_n`` is low
   * - ``stub_in_data``
     - in
     - 512
     - clk
     -
     - stub word
   * - ``stub_out_valid``
     - out
     - 1
     - clk
     - not reset
     - ``stub_in_valid`` two cycles later
   * - ``stub_out_data``
     - out
     - 512
     - clk
     - not reset
     - stub word two cycles later
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     -
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - not reset
     - read data

"In reset" is the value while the port's own domain is in reset. The ``clk`` domain is in reset
from the second ``clk`` edge after ``rst_n`` falls to the second edge after it rises, and in test
mode while ``rst_n`` is low. The ``hclk`` domain is in reset while ``hresetn`` is low.

Every output is driven from a flop. ``road_ready``, ``fit_out_valid``, ``fit_in_ready`` and
``trk_valid`` are their flops ANDed with the synchronized reset, and ``ahb_hreadyout`` and
``ahb_hresp`` are their flops forced to 1 and 0 while ``hresetn`` is low. These six outputs
therefore take their reset values as soon as their domain is in reset, although their flops
reset one edge later.

Streams
=======

Handshake
---------

Every stream on ``clk`` follows plain valid and ready. A word moves at each rising ``clk`` edge
at which valid and ready are both high, and at no other edge. There is no required order
between valid and ready, and both may stay high for any number of cycles.

* Once ``fit_out_valid`` or ``trk_valid`` is high, it stays high and the data stays unchanged
  until the word is taken. The incoming ready acts on the output register in the same cycle, so
  any pattern of ready loses and repeats no word.
* ``road_ready`` and ``fit_in_ready`` are flops and can fall in any cycle. A word offered while
  ready is low is not taken. The block does not require an untaken input word to be held.
* No port accepts or offers a transfer in any cycle in which the logic behind it is in reset:
  ``road_ready``, ``fit_out_valid``, ``fit_in_ready`` and ``trk_valid`` are 0 while the ``clk``
  domain is in reset, its first cycle included. After the reset they rise at the earliest at the
  third ``clk`` edge after ``rst_n`` rises, or at the first in test mode.
* ``road_ready`` stays 0 after a ``clk`` reset until the settings have arrived from the ``hclk``
  side (see the settings crossing below).

The stub bus has valid only and no ready, and is described under its own heading.

Hit word
--------

=========  ===========================================================
bits       field
=========  ===========================================================
[31:22]    hit ID, 10'h3FF means no hit
[21:0]     local coordinates
=========  ===========================================================

A hit whose ID is 10'h3FF is carried like any other hit, but it counts as no hit in the layer mask
and in the duplicate comparison. The word 32'hFFC0_0000 stands for a missing layer.

Road stream
-----------

A road is one header beat followed by its hit beats. The header beat is:

================  ===================================================
bits              field
================  ===================================================
[15:0]            road ID
[23:16]           event tag
[27:24]           count of layer 0
[31:28]           count of layer 1
[35:32]           count of layer 2
[39:36]           count of layer 3
[43:40]           count of layer 4
[47:44]           count of layer 5
[48]              event-end, set on the last road of an event
[127:49]          ignored
================  ===================================================

The hits follow in layer order, all of layer 0, then all of layer 1 and so on, packed four to a
beat across layer boundaries, word *k* of a beat at [32 *k* +: 32]. The unused words of the last
beat are ignored. A road therefore takes 1 + ceil(*T* / 4) beats, where *T* is the sum of the six
counts, even when a count is above 8. The stream has no other framing, so a source that sends a
different number of beats puts every later road out of step until a reset.

An event is a sequence of roads whose last road has event-end set. An event without roads is sent
as one header with every count zero and event-end set.

Every road header taken gets a road tag, an 8-bit counter that starts at 0 after a ``clk`` reset
and counts every header, malformed and empty roads included. The road yields combinations as
follows, where CONTROL[0] is the missing-layer enable in effect for the event:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - road
     - combinations
   * - a count above 8 (malformed)
     - none, and STATUS[2] is set
   * - every count zero
     - none
   * - two or more counts zero
     - none
   * - exactly one count zero, CONTROL[0] = 1
     - min(64, product of the five other counts), the empty layer's word is 32'hFFC0_0000
   * - exactly one count zero, CONTROL[0] = 0
     - none
   * - no count zero
     - min(64, product of the six counts)

A road that yields no combination still closes its event when it carries event-end.

Combinations
------------

The combinations of a road are numbered *n* = 0 to *N* - 1. Combination *n* takes from each layer
that has hits the hit whose index is the layer's digit of *n* in a mixed radix of the counts, with
layer 0 as the lowest digit and empty layers skipped. The first combination takes hit 0 of every
layer, and the next advances layer 0 first. Only the first 64 are sent.

================  ===================================================
bits              field
================  ===================================================
[32L +: 32]       hit word of layer *L*, *L* = 0 to 5
[199:192]         road tag
[205:200]         combination index *n*
[206]             first, *n* = 0
[207]             last, *n* = *N* - 1
================  ===================================================

Combinations leave in road order, all of one road before the next.

Candidates
----------

The fitter must return exactly one candidate for each combination, in the order of the
combinations, after any latency. The block takes them in that order and counts them against
the road's number of combinations, whatever their contents.

================  ===================================================
bits              field
================  ===================================================
[15:0]            chi-square, unsigned
[16+16k +: 16]    track parameter *k*, *k* = 0 to 4
[96+10L +: 10]    hit ID of layer *L*, *L* = 0 to 5
[156]             last, copied from the combination
[159:157]         bits [2:0] of the road tag, copied from the combination
================  ===================================================

A candidate whose last bit does not match its position in the road (1 exactly on the *N*-th), or
whose tag does not match the road tag's low three bits, sets the sticky framing error
STATUS[3]. It is still counted as the road's next candidate and ranked as usual.

Ranking and event close
-----------------------

A candidate is kept when its chi-square is less than or equal to the cut (CUT, in effect for the
event). Of the kept candidates of one road, the four with the lowest chi-square survive, in
ascending chi-square. Of two equal chi-squares the earlier candidate ranks first, and a later
candidate equal to the fourth survivor is not kept. The survivors of each road pass to the
duplicate remover in that order, road after road.

The road with event-end closes its event. When it has survivors, the event is closed right after
the decision on its last survivor. When it has none (all cut, malformed, empty, or no
combination), the event is closed after the decisions on every earlier survivor and before the
first survivor of the next event, whether or not earlier roads of the event had survivors.

Duplicate removal
-----------------

The window holds the last ``WINDOW_DEPTH`` accepted tracks (28, see Sizes and margins in the
CESSNOCK-RRD specification), including those removed since. Each window entry is live until a
better track removes it, and open until its event is closed. Each survivor is treated in turn:

#. An entry is a duplicate of the survivor when it is live and open, and the number of layers
   in which the survivor's hit ID is not 10'h3FF and equals the entry's hit ID is at least the
   threshold (THRESHOLD, in effect for the event).
#. The survivor is accepted when its chi-square is lower than that of every duplicate, and
   always when it has none. Otherwise it is dropped and the window does not change. An equal
   chi-square keeps the existing track.
#. On accept, every duplicate is first made not live. The survivor then enters the window as
   the newest entry, live and open, and when the window then holds more than ``WINDOW_DEPTH``
   entries, the oldest entry leaves it (is displaced).
#. When the event is closed, every entry, including one accepted in the same step, is made not
   open.

Track output
------------

The track stream carries the accepted tracks in the order in which they were accepted. An
accepted track is left out when it was made not live before it left the window or before its
event was closed, whichever came first. A track is sent only after it has left the window or
its event has been closed, so the tracks of the last event leave only when that event is
closed. The order between ``trk_`` words and the other streams is otherwise free.

================  ===================================================
bits              field
================  ===================================================
[79:0]            the five track parameters, parameter *k* at [16 *k* +: 16]
[95:80]           chi-square
[111:96]          road ID
[119:112]         event tag
[125:120]         layer mask, bit *L* set when the hit ID of layer *L* is not 10'h3FF
[127:126]         0
================  ===================================================

The road ID and event tag are those of the road that produced the track.

Throughput
----------

The enumerator sends one combination per cycle with no gap between roads while
``fit_out_ready`` is high, and ingest takes one beat per cycle. The combination rate is
therefore sustained while the roads bring no more beats than combinations, on average over the
16 road slots. A road with one hit in every layer takes three beats for one combination, and
the road mix with counts (2,2,1,1,1,1) takes three beats for four. The ranker and the remover
take one candidate per cycle for any mix of road lengths, unless the track store is full. An
event whose last road has no combinations can cost one cycle in each of them for its close.

At most 18 roads can be between the road header and the ranker's current road: 16 descriptors
in the descriptor queue, and the ranker's next and current roads. Up to two more headers can
wait in the input buffer. With roads of *N* combinations at one combination per cycle, the rate
therefore holds while the fitter's latency stays below about 17 *N* cycles, less the few cycles
of the block's own pipeline (an estimate).

Stub bus
========

The stub bus passes from the south edge to the north edge with exactly two cycles of latency:

* ``stub_out_valid`` at edge *n* + 2 equals ``stub_in_valid`` at edge *n*, in every state of the
  block, in reset and out of it.
* ``stub_out_data`` at edge *n* + 2 equals ``stub_in_data`` at edge *n* when ``stub_in_valid``
  was 1 at edge *n*. Otherwise ``stub_out_data`` keeps its previous value.

Neither stage is reset, and there is no back-pressure. The data organizer must hold
``stub_in_valid`` at 0 while ``rst_n`` is low. ``stub_out_valid`` is then 0 from the second
``clk`` edge after ``stub_in_valid`` falls, which lies within the reset because ``rst_n`` is low
for at least four cycles. A word sent while either end is
leaving reset is still delivered, because the pipeline never looks at the reset.

Registers
=========

The AHB-Lite slave decodes ``ahb_haddr[7:0]`` within the block's slot, which ``ahb_hsel``
selects.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 32'h5252_4401
     - block identity
   * - 0x04
     - CONTROL
     - RW
     - 32'h0000_0001
     - [0] missing-layer enable
   * - 0x08
     - CUT
     - RW
     - 32'h0000_FFFF
     - [15:0] chi-square cut
   * - 0x0C
     - THRESHOLD
     - RW
     - 32'h0000_0003
     - [2:0] number of shared hits that makes a duplicate, 1 to 6
   * - 0x10
     - STATUS
     - RO
     - [1] = 1, [4] = 0
     - [0] ``clk`` domain in reset, [1] update pending, [2] format error, [3] framing error,
       [4] snapshot pending
   * - 0x14
     - SNAPSHOT
     - WO
     - reads 0
     - a write of any value starts a snapshot of the five counters
   * - 0x18
     - ROADS
     - RO
     - 0
     - road headers taken by road ingest from its input buffer
   * - 0x1C
     - COMBINATIONS
     - RO
     - 0
     - ``fit_out`` transfers
   * - 0x20
     - CANDIDATES
     - RO
     - 0
     - ``fit_in`` transfers
   * - 0x24
     - ACCEPTED
     - RO
     - 0
     - tracks accepted into the window
   * - 0x28
     - REMOVED
     - RO
     - 0
     - dropped survivors plus window entries made not live by a better survivor

Unused bits read 0, and writes to them are ignored, except that a write to THRESHOLD is checked
on all 32 bits. The reset value is the value after
``hresetn``. CONTROL, CUT and THRESHOLD are the settings, and they keep their values through a
``clk`` reset.

ROADS to REMOVED read the last snapshot, not the live counters. The counters themselves are
32-bit, wrap, count on ``clk`` and are cleared by a ``clk`` reset. REMOVED counts one for a
dropped survivor and one for every entry that an accepted survivor makes not live. A close
without a track counts nowhere. The format error is set by a malformed road header and the
framing error by a mismatched candidate. Both are sticky and cleared only by a ``clk`` reset,
since STATUS is read-only.

While every road slot is in use or the descriptor queue is full, up to two headers can wait in
the input buffer. They count in ROADS, set STATUS[2] and take the missing-layer enable only when
they leave it.

STATUS[0] reads 1 while the ``clk`` domain is in reset, one ``clk`` cycle and two ``hclk``
cycles late. STATUS[2] and STATUS[3] pass through the same two-flop synchronizer, so they read the
``clk`` side a few cycles late. STATUS[1] reads 1 while a stored setting write or an ``hclk``
reset has not yet been sent, while a set is being sent, and while the ``clk`` side asks for a
reload. It reads 0 once the ``clk`` side has captured and acknowledged the current set. STATUS[4]
reads 1 from a SNAPSHOT write until the counter registers have been loaded.

Transfers
---------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are all 1, so IDLE and BUSY are ignored and SEQ is treated as NONSEQ. Every response comes from a
flop. A 32-bit write to THRESHOLD always gets exactly one wait state (``ahb_hreadyout`` 0,
``ahb_hresp`` 0), in which ``ahb_hwdata`` is checked, and then OKAY or the two-cycle ERROR.
Every other taken transfer gets OKAY without a wait state or the two-cycle ERROR, decided in its
address phase. The data phase takes these cycles, given as (``ahb_hreadyout``, ``ahb_hresp``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - transfer
     - data phase
   * - OKAY, except a write to THRESHOLD
     - (1, 0)
   * - 32-bit write to THRESHOLD of 1 to 6
     - (0, 0), (1, 0)
   * - ERROR decided in the address phase
     - (0, 1), (1, 1)
   * - 32-bit write to THRESHOLD of any other value
     - (0, 0), (0, 1), (1, 1)

A write is stored at the end of the last cycle of its OKAY data phase. An ERROR write stores
nothing. A transfer whose address phase falls in the last cycle of a data phase is taken, the
second cycle of an ERROR included.

``ahb_hrdata`` is a flop loaded at the end of the address phase with the register's value as it
stands after that edge. A read directly after a write therefore returns the written value, and
a STATUS read directly after a setting or SNAPSHOT write already shows STATUS[1] or STATUS[4],
except that STATUS[4] reads 0 after a SNAPSHOT write that completes in its own cycle, during a
``clk`` reset or merged with a pending snapshot that loads in that cycle.
``ahb_hrdata`` is 0 in the data phase of a write or an ERROR, and has no meaning outside a data
phase.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - transfer
     - response
     - effect
   * - ``ahb_hsize`` other than 2 (32 bits), read or write
     - ERROR
     - none
   * - ``ahb_haddr[1:0]`` not 0
     - ERROR
     - none
   * - ``ahb_haddr`` at 0x2C or above
     - ERROR
     - none
   * - write to ID, STATUS, ROADS, COMBINATIONS, CANDIDATES, ACCEPTED or REMOVED
     - ERROR
     - none
   * - write to THRESHOLD of a 32-bit value other than 1 to 6
     - ERROR
     - none
   * - write to THRESHOLD of 1 to 6, or to CONTROL or CUT
     - OKAY
     - stored, update sent
   * - write to SNAPSHOT
     - OKAY
     - snapshot started or merged
   * - read of any register from 0x00 to 0x28, SNAPSHOT included
     - OKAY
     - none

Settings crossing
-----------------

The settings are sent to ``clk`` as one set {CONTROL[0], CUT[15:0], THRESHOLD[2:0]}. A stored
write or an ``hclk`` reset marks the set for sending. When the set is marked, or when the ``clk``
side asks for a reload, and no handshake is in progress, the ``hclk`` side copies the current
registers into a held word and raises its request. The ``clk`` side captures the held word when
it sees the request and answers with its acknowledge, and the request and the acknowledge then
fall in turn. The held word does not change while the request is high.

Each unit takes its setting at its own event boundary and holds it for the event:

=====================  ==================  ==========================================
setting                unit                taken at
=====================  ==================  ==========================================
missing-layer enable   road ingest         the first road header of an event, when ingest
                                           takes it from its input buffer
cut                    ranker              the first candidate of an event
threshold              duplicate remover   the first survivor or close of an event
=====================  ==================  ==========================================

A setting written in the middle of an event therefore applies from the next event that each
unit starts, and different units may start the same event with settings of different writes.
A setting that reaches the ``clk`` side close to a unit's event boundary may apply to either
event, so a test that needs a known setting writes it, waits until STATUS[1] reads 0, and only
then starts the event.

A setting written twice before it crosses is sent once with the second value when both writes
come before the copy. When the second write comes after the copy, both values are sent in turn.
In either case the ``clk`` side ends with the last value stored, and an intermediate value may
never be used. A write answered with ERROR changes nothing and sends nothing.

Snapshot
--------

A write to SNAPSHOT sets STATUS[4] and sends a request to ``clk``. The ``clk`` side copies the five
counters in one cycle into a held set and acknowledges, and the ``hclk`` side loads the held set
into ROADS to REMOVED and clears STATUS[4]. The five values therefore belong to one ``clk``
cycle, which lies within two ``hclk`` cycles after the data phase of the write: the request
flop, the two-flop synchronizer and the one-cycle copy. Each counter follows its events by up to four ``clk``
cycles, so a snapshot is exact when no stream has transferred a word for at least eight ``clk``
cycles, except for headers still waiting in the input buffer.
A SNAPSHOT write while STATUS[4] is 1 is answered with OKAY and merged with the pending one, so a
single set is loaded, which may have been taken before the second write.

Figures given in cycles of the other clock assume the rated 801.6 MHz and 200 MHz.

While the ``clk`` domain is in reset, and after it until the ``clk`` side has seen both
requests low, a snapshot completes with zeros without waiting.

Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain, and either can be
asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - what
     - ``clk`` reset alone
     - ``hclk`` reset alone
   * - streams
     - every road, combination, candidate and stored track is dropped, and the road tag restarts
       at 0. The neighbours on ``road_``, ``fit_`` and ``trk_`` are reset with it.
     - unaffected
   * - ``road_ready``
     - 0 during reset, and after it until the current settings have arrived
     - unaffected
   * - settings used by the units
     - reloaded from the ``hclk`` registers, which keep their values
     - the reset values are sent and apply from each unit's next event
   * - CONTROL, CUT, THRESHOLD
     - unchanged, and writes during the reset are stored and sent after it
     - back to 1, 0xFFFF and 3
   * - counters and sticky errors
     - cleared
     - unchanged on ``clk``
   * - ROADS to REMOVED
     - unchanged until a snapshot, and a snapshot pending or started during the reset loads
       zeros
     - back to 0
   * - STATUS
     - [0] reads 1 during the reset, [1] reads 1 from the reset, with the lag of [0], until the
       reload is done, and [2] and [3] read 0 after it
     - [4] back to 0, [1] reads 1 until the defaults are sent, and [0], [2] and [3] follow
       ``clk``
   * - stub pipeline
     - unaffected
     - unaffected

While ``hresetn`` is low no transfer is taken, and ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
0 from the moment it falls. A transfer in its data phase when ``hresetn`` falls, in a wait state
or an ERROR included, is abandoned and stores nothing. A transfer whose address phase is in the
first ``hclk`` cycle after ``hresetn`` rises is taken and answered normally.

During a ``clk`` reset the AHB slave works as usual and nothing waits on the stopped domain.
Setting writes are stored, marked for sending and complete with OKAY. Reads return the stored
values. A SNAPSHOT write completes at once and loads zeros, and a snapshot pending when the reset
arrives is abandoned and loads zeros.

From a ``clk`` reset it raises a reload request and keeps ``road_ready`` at 0 until a full set has
arrived. It ignores the requests from ``hclk`` until it has seen both low once, so
a request raised before the reset, whose held word may be older than the registers, is never
taken. The ``hclk`` side withdraws its requests while it sees the ``clk`` side blocked in this
way, waits for the acknowledge to fall, and then sends the current registers. Traffic therefore
restarts with the settings that software last stored.

Conflicts and ordering
======================

Where two requests can meet on one address, resource or cycle, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - layer-store read and write of one address
     - cannot happen. A slot is written only after it has been allocated to a new road, and
       allocated only after the enumerator has read the last combination of its previous road,
       which is also when reading of that slot ends. The enumerator starts a road only after all
       its hits are written. Assertions in the RTL top hold that the two macro addresses differ
       in every cycle in which both are used, and the testbench runs them in every run.
   * - track-store read and write of one address
     - cannot happen. The write goes to the next free slot, and the read only to an eligible
       slot, which was written in an earlier cycle and has not yet been read out. The two slot
       numbers are equal only when the store is empty, and then no slot is eligible, or when it
       is full, and then the remover writes nothing. An assertion in the RTL top holds it, and
       the testbench runs it in every run.
   * - full track store
     - the remover stops taking survivors while 128 written slots are not yet read out. The
       survivor FIFO fills, and ``fit_in_ready`` falls when it cannot take a whole road's list,
       and the fitter and the enumerator stall in turn. At least 128 - ``WINDOW_DEPTH`` of the
       slots are eligible, so the output drains whenever ``trk_ready`` is high. Nothing is lost.
       While ``trk_ready`` is low, up to 131 accepted tracks wait: 128 in the store and three
       read into the track output.
   * - equal chi-square in the window
     - the existing track stays and the survivor is dropped.
   * - equal chi-square in the ranker
     - the earlier candidate ranks first.
   * - event close and displacement in one cycle
     - the displaced track is sent exactly when it is still live after that cycle's clears, and
       the new track is eligible at once when its own survivor carries the close. A track that
       is displaced and made not live in the same cycle is not sent.
   * - survivor that duplicates several entries
     - all of them are made not live when it is accepted, and REMOVED counts each of them.
   * - SNAPSHOT write while a snapshot is pending
     - merged, see the snapshot.
   * - setting write while a set is crossing
     - stored and sent after the current crossing, see the settings crossing.
   * - read directly after a write of the same register
     - returns the written value.
   * - reload request while a request is pending
     - the pending request is withdrawn and the current registers are sent.

Integration requirements
========================

The block relies on these properties of its surroundings:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requirement
     - reason
   * - ``rst_n`` is the sector's reset, shared with the associative memory, the fitter, the track
       receiver and the data organizer
     - a ``clk`` reset of the block alone would leave a neighbour mid-road, so that a hit beat
       is taken as a header, or the fitter would return candidates of forgotten roads
   * - ``rst_n`` stays low for at least four ``clk`` cycles with ``clk`` running
     - the reset passes through two flops and every flop resets synchronously
   * - ``stub_in_valid`` is 0 while ``rst_n`` is low
     - the stub stages are not reset and are cleared by it
   * - ``hresetn`` is released synchronously to ``hclk``
     - it is used directly, so that a transfer in the first cycle after it is taken
   * - the fitter returns one candidate per combination, in order
     - the ranker counts candidates against the descriptor
   * - the road source sends exactly 1 + ceil(*T* / 4) beats for each road
     - the road stream has no other framing

Either clock may start first. STATUS, the counter registers and snapshots are defined only after
the ``clk`` domain has been reset with ``clk`` running.
