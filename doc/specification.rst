Benguela-SGA specification
==========================

Benguela-SGA measures sequence gaps and loss bursts for the two 25GbE capture
ports of a fronthaul tester. It takes two valid/ready lanes of 64-bit
descriptors at 100 MHz, tracks the received sequence numbers of 1,024 flows,
declares every gap that is not filled in time a loss burst, and counts lost
packets, bursts, and the lengths of bursts and of the good runs between them.
The host reads and clears these counts over a 32-bit AHB-Lite slave and fits
the Gilbert model to them.

The block is one flat level, ``benguela_sga``, in sky130hd with fourteen SRAM
macros. The ports and registers are specified in the interface document
(*Benguela-SGA interface*). This document gives the behaviour, the
micro-architecture, the clocks and resets, and the floorplan.

Data flow
---------

A descriptor enters on one of the two lanes and is steered by its flow to one
of ``NUM_BANKS`` banks (4, or 2 as a build option). The bank's coalescing queue
folds it into a queued range of the same flow when it is adjacent, or gives it
an entry of its own. Once per bank cycle the queue hands its oldest range to
the bank's range engine. The engine merges the range into the flow's list of
received ranges, advances the flow's head as gaps fill, and declares a gap a
loss burst when the gap ages out, when the list overflows, or when a range
lands beyond the window. Each burst becomes an event in the bank's burst FIFO.
The statistics unit takes up to two events per statistics cycle into the
flow's counters and into the two histograms, which the host reads.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Instances
   * - Ingress
     - ``sga_ingress``
     - ``clk_core``
     - 1
   * - Coalescing queue
     - ``sga_coalesce_queue``
     - ``clk_core``
     - ``NUM_BANKS``
   * - Range engine
     - ``sga_range_engine``
     - ``clk_bank``
     - ``NUM_BANKS``
   * - Burst FIFO
     - ``sga_burst_fifo``
     - ``clk_bank`` write, ``clk_stat`` read
     - ``NUM_BANKS``
   * - Statistics
     - ``sga_stats``
     - ``clk_stat``
     - 1
   * - Histogram
     - ``sga_histogram``
     - ``clk_stat``
     - 2
   * - Host interface
     - ``sga_ahb_slave``
     - ``hclk``
     - 1
   * - Clocks and resets
     - ``sga_clock_gen``, ``sga_reset_sync``
     - ``clk_core``
     - 1 each

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``sga_sram_256x32``, ``sga_sram_512x32``, ``sga_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_1``), ``sga_clock_mux`` (``sky130_fd_sc_hd__mux2_4``)
and ``sga_sync`` (two flops, no reset).

Descriptors
-----------

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 9:0
     - flow
     - flow number, 0 to 1023
   * - 25:10
     - seq
     - sequence number, modulo 65,536
   * - 26
     - resync
     - restart the flow at this sequence number, with nothing counted lost
   * - 27
     - error
     - the sequence number cannot be trusted: ingress drops the descriptor
       and counts it in ``ERROR_DROPS``
   * - 31:28
     - reserved
     - ignored
   * - 63:32
     - timestamp
     - the front end's capture time, not read by this block

With four banks the bank is ``flow[1:0]`` and the flow's index inside the bank
is ``flow[9:2]``. With two banks the bank is ``flow[0]`` and the index is
``flow[9:1]``.

A descriptor is accepted at a rising edge of ``clk_core`` where its lane's
valid and ready are both high. Ready is a register output. It is low while the
block is in reset and until the reset sweeps end, and it falls when the
ingress skid buffer could not take another pair of descriptors because a queue
has fewer than four free entries. Descriptors are processed in their order of
acceptance on either lane, and lane 0 goes first within a cycle.

Ingress keeps one copy of the push words (index, sequence number and resync
flag of both lanes) for each bank, next to that bank's queue. A copy loads
only in a cycle that forwards a descriptor to its bank, so the queues see no
change of their push words in idle cycles or in cycles that serve other
banks. The two push valid flags of each bank load in every cycle, so a lane
that does not go to the bank carries valid low there.

Range arithmetic
----------------

Sequence numbers are 16-bit and wrap. For a flow with head ``H`` (the oldest
sequence number not yet received or declared), a sequence number ``q`` has the
offset ``d = (q - H) mod 65536``.

* ``q`` is *late* when ``d >= 65280``, that is when it lies 1 to 256 behind the
  head.
* Every other ``q`` lies ahead, at the unsigned distance ``d`` (0 to 65,279).

So an outage of up to 65,279 sequence numbers is reported as one burst of its
true length, and only a number that lies at most 256 behind the head is taken
as reordered or duplicated.

A range is a start sequence number ``s`` and a count ``n`` (1 to 255), covering
``s`` to ``s + n - 1``. Its start offset is ``d`` and its end offset is
``e = d + n``.

Coalescing queue
----------------

Each bank has a queue of 16 entries. An entry holds the flow index, the start
``s``, the end ``s + n`` (kept so that matching needs equality only), the
count ``n``, the resync flag and its age order. A descriptor of sequence number
``q`` is placed by these rules, lane 0 first and then lane 1 against the
queue as lane 0 left it:

1. It may fold only into the *newest* queued entry of its flow. Nothing
   received after a resync can then join a range from before it.
2. It folds into that entry by appending when ``q`` equals the entry's end, and
   by prepending when ``q`` is one below the entry's start and the entry is not
   a resync entry. It does not fold when the entry already counts 255.
3. A resync descriptor never folds. It takes an entry of its own with the
   resync flag set. Later descriptors of the flow may append to it.
4. Otherwise the descriptor takes a free entry, which becomes the newest of its
   flow.

So two lanes in one cycle can fold into one entry, from both ends or one after
the other, and lane 1 can fold into an entry that lane 0 created in the same
cycle.

At each ``clk_core`` edge that is also a ``clk_bank`` edge, when the drain
register is empty or the engine takes its content at that edge, the oldest
entry moves into the drain register with whatever folds into it in that same
cycle. The drain register then holds for the whole bank cycle, and nothing
folds into it. A descriptor of the same flow in a later cycle takes a new
entry. The queue never runs out of entries, because ingress stops forwarding to
a queue that could not take the descriptors in flight and drops ready.

Range engine
------------

Flow state
~~~~~~~~~~

.. list-table:: Per-flow state, in the bank's three 256x32 macros
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - Head
     - 15:0
     - head ``H``
   * - Head
     - 16
     - valid
   * - Head
     - 26:17
     - good run ``R`` (sequence numbers, saturating at 1023)
   * - Head
     - 31:27
     - age ``A`` (saturating at 31)
   * - Range list A
     - 7:0, 15:8
     - range 0 offset and length
   * - Range list A
     - 23:16, 31:24
     - range 1 offset and length
   * - Range list B
     - 7:0, 15:8
     - range 2 offset and length
   * - Range list B
     - 23:16, 31:24
     - range 3 offset and length

The stored ranges hold received sequence numbers beyond the head. They are
sorted by offset, disjoint and not adjacent, have a length of 1 to 254, an
offset of at least 1 and an end offset of at most 255. A length of 0 marks an
unused slot, and used slots come first. Range lists of a flow whose valid bit
is clear are not read.

The age counts the sequence numbers received beyond the oldest open gap. It
restarts at zero whenever the oldest gap is filled or declared.

Update
~~~~~~

An update takes one range ``(s, n, resync)`` for one flow and applies these
steps in order. ``L`` is the age limit from ``CONFIG``.

1. **Start.** When the flow is not valid, or the range has the resync flag,
   the flow starts at the range: ``H = s + n``, valid, ``R = n``, ``A = 0``,
   the list is emptied, and no event is sent. The update ends.
2. **Late.** When ``s`` is late, the part of the range behind the head is
   added to the bank's ``LATE_COUNT``: with ``b = (H - s) mod 65536`` (1 to
   256), a range with ``n <= b`` is counted whole and the update ends,
   and otherwise ``b`` is counted and the range becomes ``(H, n - b)``.
   Reordered and duplicated numbers behind the head count alike, including
   those of a replayed range that the head has passed.
3. **Window jump.** When the range's end offset ``e`` is above 255:

   * with a stored range and ``d`` below range 0's offset, a burst of length
     ``d`` is declared with the good run ``R``, the head advances to ``s``,
     ``d`` is taken off every stored offset, ``R = 0`` and ``A = 0``, and the
     range is *replayed*: the engine applies the same range again as its next
     update, before any other range of that bank;
   * with a stored range and ``d`` at or above range 0's offset, the oldest
     gap is declared (below) and the range is replayed;
   * with an empty list, a burst of length ``d`` is declared with the good run
     ``R``, and the flow restarts at the range: ``H = s + n``, ``R = n``,
     ``A = 0``. The update ends.

4. **Merge.** The range is merged into the list with every stored range that
   it overlaps or touches. Sequence numbers that were already stored are
   duplicates and are counted nowhere, but ``A`` grows by the whole ``n``
   (saturating).
5. **Head advance.** When the merged range starts at offset 0, with end ``E``,
   the head advances to ``H + E``, ``R`` grows by ``E`` (saturating), ``E`` is
   taken off every remaining offset, and ``A = 0``.
6. **Overflow.** When five ranges result, the oldest gap is declared. The
   update ends.
7. **Age-out.** When ``A > L`` and a range is stored, the oldest gap is
   declared.

Declaring the oldest gap sends one event with the burst length equal to range
0's offset and the good run ``R``. The head then advances past range 0, ``R``
becomes range 0's length, range 0 leaves the list and the others move down with
their offsets reduced by its end, and ``A = 0``.

An update therefore declares at most one burst. Every declaration restarts the
age, so an overflow and an age-out never fall due in one update. With an age
limit of 31 the saturated age never passes it, and gaps are declared only by
overflow and window jumps. A window jump
closes one gap per update, the oldest first, and replays its range until it
fits, so gaps are never merged and no received run is lost. A range that
starts inside the oldest gap closes only the part of the gap below ``s``, so
no received number is counted lost. In the worked case
of an age limit of 30, head 100, 100 to 329 lost and 330 to 354 stored, the
range 355 declares a burst of 230 with the run before it, makes 330 to 354 the
new run, and is then replayed and appended to it, giving a run of 26.

The event holds the global flow number, the burst length (16 bits, 1 to
65,279) and the good run before it (10 bits, saturating).

Coalescing and declaration
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue delivers several descriptors of a flow as one range, in ascending
order, so the engine sees fewer updates than descriptors. The head, the list
and the counts are the same as for one update per descriptor as long as one
update per descriptor would declare no gap before the range's last descriptor,
and no coalesced descriptor duplicates a stored number. A duplicate that the
range's own head advance or window jump puts behind the head is counted late
or nowhere where one update per descriptor does the opposite. (With head 24
and 25 stored, the descriptors 24 and a duplicate 25 fold into one range that
advances the head, and the duplicate is counted nowhere, where one update per
descriptor counts it late. With head 100 and 354 stored, the range 354 to 355
declares 100 to 353 and counts the duplicate 354 late on its replay, where one
update per descriptor counts it nowhere.) Where a range ages a gap out, the
age after it restarts at zero without the rest of the range, so the
declaration of a later gap can come later than with one update per
descriptor. A range replayed after a window jump adds its whole count to the
restarted age, so a later gap can also be declared earlier than with one
update per descriptor. Each burst length and good run is still the same when
every reordered descriptor arrives before its gap is declared. The reference
model applies one update per descriptor, and the testbench keeps to traffic
for which both give the same counts.

Pipeline
~~~~~~~~

The engine reads its three macros at bank edge ``e`` with the flow index of the
range it issues, captures the read data at ``e+1``, merges during that bank
cycle and writes the macros and pushes the event at ``e+2``. A read at ``e+1``
or ``e+2`` of the same flow returns the state from before that write, so the
merge takes its input from its own two most recent results, newest first,
whenever their flow matches.

Ranges wait in a pending buffer of four entries from their take until their
final merge. ``drain_take`` is a register, set at the bank edge before a take
when the buffer will still have room. The oldest range that has not been
issued goes first. A range is issued only when more burst FIFO entries are
free than there are updates in the read and merge stages, so every update in
flight can push its event (three free entries with the pipeline full). The
free count already holds every push up to the edge before.
A bank whose updates push an event at most once in four, with its counter
pipeline to itself, therefore takes one range in every bank cycle for as long
as ranges arrive.

A replay is decided in the merge cycle. At ``e+2`` the first pass is written
and its event pushed, the issue pointer returns to the replayed range, which
is still the oldest in the buffer, and the two later issues (the one in the
read stage and the one made at ``e+2``) are cancelled with no write, event or
late count. The replayed range is read again at ``e+3`` and sees the first
pass in the macro. The cancelled ranges follow in order, so updates of a bank
stay in their order of arrival. Each pass of a replay is a new issue and waits
for FIFO credit like any other, which matters because a jump over four stored
ranges pushes five events, more than the FIFO holds, while the statistics side
can be held by host accesses. A replay costs two idle bank cycles.

The late count is added one bank cycle after its merge. The age limit is
registered in the engine, so a ``CONFIG`` write reaches the merges one bank
cycle after its statistics edge.

When the lanes go idle a bank holds at most 21 ranges (16 queue entries, the
drain register and the pending buffer), and ingress holds at most six more
descriptors (the lane registers and two pairs in the skid buffer). A range
takes at most five passes (a jump over four stored ranges), each pass pushes
at most one event, and each of its four replays costs two idle bank cycles.
The work of one engine is therefore at most 27 x 13 = 351 bank cycles, or 176
statistics cycles, and the two banks of a counter pipeline give it at most
5 x (2 x 21 + 6) + 8 = 248 events, the eight already in their FIFOs included.
The pipeline takes an event in every statistics cycle in which one is waiting,
unless a host access takes the slot. That happens at most once in eight
statistics cycles, because the handshake crosses four synchronizers between
two slots. A cycle with no event waiting leaves both engines clear of the FIFO
credit, so it advances their work, and there are at most 176 such cycles.
With eight cycles for the pipeline latency this adds up to at most
(248 + 176) x 8 / 7 + 8 = 493 statistics cycles. Once the lanes are idle,
every range is therefore applied and every event counted (in ``FLOW_COUNT``,
the histograms and ``LATE_COUNT``), with ready high again, within 2,000 core
cycles, host accesses included.

After ``rst_n`` the engine writes a cleared head word (valid bit clear) to
each of its flows, 256 bank cycles (with two banks, both head macros at once),
before it takes any range.

Macro accesses
~~~~~~~~~~~~~~

Each macro port is clocked only in the bank or statistics cycles in which it
is accessed (see Clock gating), so every access below costs one clock edge at
that port and an idle port costs none.

.. list-table:: Accesses of the bank macros, per update
   :header-rows: 1

   * - Macro
     - Read (port 1)
     - Write (port 0)
   * - Head
     - at each issue
     - at each update, and at each sweep cycle after ``rst_n``
   * - Range list A
     - at each issue
     - unless the flow is valid, is not resynchronized, held no range, and
       the range starts at the head, lies wholly behind it or jumps the
       window
   * - Range list B
     - at each issue
     - unless the flow is valid, is not resynchronized and held at most one
       range

Ranges are packed from slot 0, so word A of a valid flow with no stored range
stays zero when the range starts at the head (it advances the head), lies
wholly behind the head or jumps the window. Other updates of such a flow
write word A even where it stays zero (an immediate age-out), so that the
enable settles early. Word B changes only when the flow held two or more
ranges, since one update adds at most one range. A flow that starts (valid
bit clear, or a resync) writes both words, because its list words are left
from an earlier life of the flow or from power-up and are not cleared by the
sweep. A replayed update
reads again at its second issue, as the pipeline above requires.

A counter macro is read at each slot (an event or a host access to a flow of
its pipeline) and written at each event, each clear and each sweep cycle. A
host read without a clear writes nothing.

None of this changes what is seen at the ports.

Burst FIFO
~~~~~~~~~~

Four entries per bank, written on ``clk_bank`` and read on ``clk_stat``. The
read and write pointers are ordinary registers on their own clocks. The
crossing is synchronous and timed, so neither side synchronizes the other's
pointer.

Statistics
----------

Counter words
~~~~~~~~~~~~~

.. list-table:: Flow counter word, in two 512x32 macros
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - lost sequence numbers, saturating at 1,048,575
   * - 31:20
     - bursts, saturating at 4,095

Macro 0 holds the flows of banks 0 and 1 and macro 1 those of banks 2 and 3,
at the address ``{flow[0], flow[9:2]}`` of macro ``flow[1]``. With two banks,
macro ``flow[0]`` holds bank ``flow[0]`` at the address ``flow[9:1]``.

Each macro has a counter pipeline. A slot reads the word at statistics edge
``s`` through port 1, adds the event during the cycle, and writes the result
through port 0 at ``s+1``. Each pipeline takes one slot per statistics cycle:
a host access to one of its flows when one is waiting, else an event from one
of its two banks, taken in turn when both have one. A host read returns the
word; a host read and clear returns it and writes zero. A slot whose flow
equals the previous slot's flow takes that slot's result in place of the read
data, a clear forwarding zero. A read and clear therefore returns every event
written before it and loses none after it.

Saturation flag
~~~~~~~~~~~~~~~

A register ``saturated`` in the statistics unit records that a counter word
has saturated. A pipeline's event saturates its word when the lost sum passes
1,048,575 (the carry out of the 20-bit sum) or the burst count already stands
at 4,095, so that the word is written with the count held at its limit. The
flag is set at the edge that writes that word (``s+1``), from either
pipeline.
A host read of ``STATUS`` returns the flag in bit 1 and clears it at the edge
that loads the read data holding register, unless a saturation sets it at the
same edge, in which case the read returns the old value and the flag stays
set.
``rst_n`` clears the flag and ``hresetn`` leaves it as it is. Bits 15:12 of
``STATUS`` read the revision number, 2.

The flag was added after release 1.3 by a change of metal alone, built from
spare cells (*Benguela-SGA integration notes*, Revision 1), and release 2.0
takes it into the sources as an ordinary register of the statistics unit on
a scan chain. Its logic is still written as the spare cells built it: the set
term takes the carry and the burst count's all-ones term of each pipeline,
gated by that pipeline's event slot, and the clear term is the register-read
load of the ``STATUS`` address.

Histograms
~~~~~~~~~~

Two histograms, of burst length and of good run, with 32 bins of 32-bit
saturating counters in flops. A value ``v`` falls in the bin:

.. list-table:: Histogram bins
   :header-rows: 1

   * - ``v``
     - Bin
   * - 0 to 15
     - ``v``
   * - 16 to 223
     - ``16 + 4 * (k - 4) + m``, where ``k`` is the position of the leading one
       of ``v`` (4 to 7) and ``m`` the two bits below it
   * - 224 and above
     - 31

So bins 16 to 19 hold 16-19, 20-23, 24-27 and 28-31, bins 20 to 23 cover
32-63 in steps of 8, and so on up to bin 31, which also holds everything from
224 on. Burst lengths are at least 1, so bin 0 of the burst histogram stays
zero.

The bins are clocked through one clock gate, which is open in cycles that
change a bin and while ``rst_stat_n`` is asserted. Each event that a pipeline
takes increments one bin of each histogram in the cycle after its slot. A histogram takes up to two increments a cycle, both
into one bin when they match. A host read of a bin returns its value before
that cycle's increments; a read and clear returns the same value and leaves
only that cycle's increments in the bin.

Global counters
~~~~~~~~~~~~~~~

``ERROR_DROPS`` counts descriptors dropped for the error flag, in the core
domain. ``LATE_COUNT`` of each bank counts late sequence numbers, in the bank
domain. Both are 32-bit, saturating, cleared only by ``rst_n``, and read by the
statistics unit directly over the synchronous crossing.

After ``rst_n`` the statistics unit writes zero to all 512 words of each macro,
one word per cycle, and then sets the statistics available level.

Host interface
--------------

The AHB-Lite slave runs on ``hclk``. It takes the address phase of each
transfer with ``hsel``, ``htrans[1]`` and ``hready`` high, and answers in the
data phase. A register access crosses to ``clk_stat`` as a four-phase request
and acknowledge handshake:

1. The slave loads the address, the command and (for a write) ``hwdata`` into
   its request registers, which have no reset and change only here, and then
   raises the request.
2. The request passes a two-flop synchronizer into ``clk_stat``. The
   statistics unit carries out the access, loads the read data holding
   register (which has no reset) and raises the acknowledge.
3. The acknowledge passes a two-flop synchronizer into ``hclk``. The slave
   returns the held read data with ``hreadyout`` high and drops the request.
4. The statistics unit drops the acknowledge when it sees the request low.

The slave raises a request only while its synchronized acknowledge is low.
Address, command, write data and read data are stable while the request is up.

The statistics available level is cleared by ``rst_n``, set when the counter
sweep ends, and synchronized into ``hclk``. While it is low the slave answers
every transfer with ERROR without raising a request, and it abandons a pending
request with ERROR when the level falls.

The wait states of an access (*Benguela-SGA interface*, Access timing) follow
from the crossings, with ``Ts`` the statistics period and ``Th`` the ``hclk``
period. The slave raises the request at the first ``hclk`` edge after the
address phase. The statistics unit sees it at the second statistics edge after
that and starts the access at the third, where it raises the acknowledge. An
access to a counter word takes its counter slot there and raises the
acknowledge one edge later. The acknowledge therefore rises more than ``2 Ts``
and at most ``4 Ts`` after the request. The slave sees it at the second
``hclk`` edge after it and raises ``hreadyout`` at the third, which gives
``4 + floor(2 Ts / Th)`` to ``4 + floor(4 Ts / Th)`` wait states. A first
stage that takes a change one edge late acts as a change just after that edge,
so the range holds.

An access whose address phase follows another's data phase at once must wait
for the old acknowledge to fall. The slave drops the request at the third
``hclk`` edge after that acknowledge rose, the statistics unit drops the
acknowledge at the third statistics edge after that, and the slave raises the
new request at the third ``hclk`` edge after the drop. Each step counts edges
of one clock after an edge of the other, so the wait states depend only on the
phase of ``hclk`` against the statistics edge at which the old acknowledge
rose. Over every such phase, with ``hclk`` at 25 ns at both grades, the steps
add four wait states at both ends of the range, and one fewer for each
``hclk`` cycle between the two transfers.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Period, faster grade
     - Sinks
   * - ``clk_core``
     - port, south edge middle
     - 10 ns
     - 9 ns
     - ingress, queues, clock and reset logic
   * - ``clk_bank``
     - divide by 2, on its bypass mux output
     - 20 ns
     - 18 ns
     - engines, bank macros, burst FIFO write side
   * - ``clk_stat``
     - divide by 4, on its bypass mux output
     - 40 ns
     - 36 ns
     - statistics, histograms, statistics macros, burst FIFO read side
   * - ``hclk``
     - port, north edge
     - 25 ns to 6.8 us (40 MHz to 147 kHz), asynchronous
     - 25 ns to 6.1 us (40 MHz to 164 kHz), asynchronous
     - AHB-Lite slave

The faster grade (111.1 MHz) runs the same layout with a 9.0 ns core period.
Figures that follow from the periods are given in cycles, with their values
at both grades where they are needed. The shortest ``hclk`` period is the one
that the constraints time, and the longest follows from a request abandoned
at ``rst_n`` (Reset timing).

The divider is two toggle flops on ``clk_core``. The bank flop toggles at every
core edge. The statistics flop toggles at the edges where the bank flop rises,
so every statistics rising edge is also a bank rising edge and a core edge.
The divider flops have their own reset synchronizer and drive nothing but the
two bypass muxes. In each bypass mux the other input is ``clk_core`` through a
delay cell close to the divider flop's clock-to-output, so that each divided
tree starts alike in both modes, and the core clock passes a delay cell of
its own and a mux of the same cell with its select tied. The RTL instantiates
``sky130_fd_sc_hd__clkdlybuf4s25_1`` for all three delay cells, and the layout
sizes them (``clkdlybuf4s50_1`` on the bypass inputs, ``clkbuf_2`` on the core
clock). The taps of the three trees are balanced to one target, so the trees
land on the same edge although their roots differ (see the clocking
document).

Clock gating
~~~~~~~~~~~~

Registers and macro ports that hold in most cycles are clocked through
``sga_clock_gate`` cells. Each gate's enable is a register output or a few
gates from registers, so it settles early in the cycle, and each gate's test
enable is ``scan_en``, so that scan shift opens every gate. A gate over
registers with an asynchronous reset is also open while that reset is
asserted.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Clock
     - Count
     - Clocks
     - Open in a cycle with
   * - ``g_bank[N].u_queue.u_queue_gate``
     - ``clk_core``
     - one per bank
     - the 16 entries, the age order and the free count of the queue
     - a push to the bank, or any entry queued (a drain needs one)
   * - ``u_stats.u_burst_histogram.u_bin_gate``, ``u_stats.u_run_histogram.u_bin_gate``
     - ``clk_stat``
     - 2
     - the 32 bins
     - an increment or a host clear of a bin
   * - ``u_write_gate`` of each SRAM wrapper
     - the macro's
     - 14
     - port 0 (``clk0``)
     - a write
   * - ``u_read_gate`` of each SRAM wrapper
     - the macro's
     - 14
     - port 1 (``clk1``)
     - a read

A gated register group gives the same values as one clocked in every cycle
wherever they are read. In a closed cycle a queue has no push and no drain,
so no entry changes, and a free entry's words are not read. A macro whose
read port is not clocked holds its read data. The engines' pipeline
registers, the burst FIFO words, the drain registers, the statistics slot
registers and the ingress push words keep their enables without a gate (see
the clocking document for the reason).

Core logic learns the bank phase from a toggle flop on the bank tree, sampled
by a core register. The two are equal in the core cycle that ends at a bank
edge. Every transfer among the three clocks is synchronous and timed at its
default single-cycle relation. No exception cuts a path among them.

Resets
------

``rst_n`` resets the core, bank and statistics domains. ``hresetn`` resets the
fabric domain. Both assert asynchronously.

``rst_n`` is released through a two-flop synchronizer in each domain, in the
order core, bank, statistics, and the divider has its own. Every synchronizer
is cleared by ``rst_n`` itself. The divided clocks start only when the
divider's synchronizer releases, so the bank and statistics synchronizers
release two of their own edges later, and the order follows from the clocks.
Every bank and statistics register therefore sees two edges of its clock while
its reset is held. While ``rst_n`` is
low the divided clocks stop low. After release the engines clear their head
words and the statistics unit clears its counter words. Ready stays low, and
the statistics available level stays low, until both sweeps end (Reset
timing, below).

``hresetn`` resets the slave's AHB-facing registers directly, without a
synchronizer, because AHB-Lite releases it synchronously to ``hclk``. Its
release is timed as a recovery check against its 11 ns input delay, so the
slave takes a transfer in the first cycle after it. The synchronizers that
bring the acknowledge and the available level into ``hclk`` have no reset, so
the first access sees their true levels.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Its own side
     - The other side
   * - ``rst_n`` alone
     - queues, engines, FIFOs and counters cleared; sweeps run; ready low until
       they end
     - the available level falls; the slave answers ERROR, and abandons a
       pending request with ERROR, until the sweep ends
   * - ``hresetn`` alone
     - the slave returns to idle, its request falls
     - counting goes on; an access that the statistics unit had already taken,
       or takes in the next two statistics cycles, completes, and the result
       of a read and clear or of a ``STATUS`` read taken so is lost (the word
       or ``SATURATED`` is cleared)

Reset timing
~~~~~~~~~~~~

Each figure is set by one clock and is counted in its cycles. Core edges are
numbered from the first ``clk_core`` rising edge after ``rst_n`` rises, which
is edge 1, so core edge ``n`` lies ``n - 1`` to ``n`` core periods after the
rise. The table gives each figure at both grades, with ``hclk`` at 25 ns.

The divider's synchronizer releases at core edge 2, and the first bank and
statistics rising edge follows at edge 3. The bank synchronizer releases at
its second edge (core edge 5) and the statistics synchronizer at its second
edge (core edge 7). The engines then write one head word per bank cycle and
the statistics unit one counter word per statistics cycle, so the head
sweeps end first. The counter sweep ends at core edge 7 + 4 x 512 = 2055,
where the statistics available level is set, and ready, a core register,
loads high at core edge 2056. With the dividers bypassed (``test_mode`` high)
the synchronizers pass ``rst_n`` and both sweeps run on ``clk_core``: the
counter sweep ends at core edge 512 and ready loads high at edge 513.

The available level reaches the slave through a two-flop synchronizer on
``hclk``, and the slave reads it when it takes an address phase. A transfer
whose address phase is taken at the first or second ``hclk`` edge after the
core edge that ends the counter sweep is answered ERROR. Every transfer taken
at the third edge or later is carried out. This third edge is the
availability limit: it comes two to three ``hclk`` cycles after the sweep
ends.

``rst_n`` must stay low for at least four ``clk_core`` cycles (one
``clk_stat`` period). Every register clears at assertion, so this only covers
the synchronizers' first stages and the divider, which then hold their reset
levels for a full statistics cycle. ``hresetn`` must stay low for at least
10 ``hclk`` cycles. A request that had been raised falls at assertion. The
statistics unit sees the fall through its synchronizer within three
statistics cycles (up to one cycle to its next edge and two stages) and drops
the acknowledge at the following edge, four statistics cycles after the
assertion at most. The slave's synchronizer then shows the acknowledge low
after at most three ``hclk`` edges. The first request after ``hresetn``
therefore never meets a stale acknowledge.

.. list-table:: Reset timing
   :header-rows: 1

   * - Figure
     - Cycles
     - 10.0 ns core
     - 9.0 ns core
   * - Head sweep
     - 256 ``clk_bank`` cycles
     - 5.12 us
     - 4.608 us
   * - Counter sweep
     - 512 ``clk_stat`` cycles
     - 20.48 us
     - 18.432 us
   * - End of the counter sweep, available level set
     - ``clk_core`` edge 2055
     - 20.54 to 20.55 us
     - 18.486 to 18.495 us
   * - Ready's first high edge
     - ``clk_core`` edge 2056
     - 20.55 to 20.56 us
     - 18.495 to 18.504 us
   * - Availability limit, the first address phase answered OKAY
     - third ``hclk`` edge after ``clk_core`` edge 2055
     - 20.59 to 20.625 us
     - 18.536 to 18.570 us
   * - Ready's first high edge, dividers bypassed
     - ``clk_core`` edge 513
     - 5.12 to 5.13 us
     - 4.608 to 4.617 us
   * - Minimum length of ``rst_n``
     - 4 ``clk_core`` cycles
     - 40 ns
     - 36 ns
   * - Minimum length of ``hresetn``
     - 10 ``hclk`` cycles
     - 250 ns
     - 250 ns
   * - Acknowledge low at the slave after ``hresetn`` asserts, at most
     - 4 ``clk_stat`` cycles and 3 ``hclk`` cycles
     - 235 ns
     - 219 ns

Two figures depend on both ``clk_core`` and ``hclk``, which are
asynchronous. With ``r`` the ratio of the ``hclk`` period to the core period,
the acknowledge is low at the slave within 16 core cycles and three ``hclk``
cycles, that is ``16 / r + 3`` ``hclk`` cycles, which must not exceed the 10
cycles of ``hresetn``. This holds for every ratio of at least 16 / 7 = 2.29.
The address phase of the first transfer answered OKAY is taken ``2 r`` to
``3 r`` core cycles after the counter sweep ends, so ``2 r - 1`` to
``3 r - 1`` core cycles after ready's first high edge. A statistics cycle is
longer than an ``hclk`` cycle at every ratio below 4, so an available level
set one statistics cycle early would be seen at an earlier ``hclk`` edge at
any phase.

.. list-table:: Two-clock figures by ratio
   :header-rows: 1

   * - Core period
     - ``hclk`` period
     - Ratio ``r``
     - Acknowledge low after ``hresetn``
     - First OKAY after the counter sweep ends
   * - 10.0 ns
     - 24.93 ns
     - 2.493
     - 9.42 ``hclk`` cycles (234.8 ns)
     - 4.99 to 7.48 core cycles
   * - 10.0 ns
     - 25.0 ns
     - 2.500
     - 9.40 ``hclk`` cycles (235.0 ns)
     - 5.00 to 7.50 core cycles
   * - 10.0 ns
     - 25.17 ns
     - 2.517
     - 9.36 ``hclk`` cycles (235.5 ns)
     - 5.03 to 7.55 core cycles
   * - 9.0 ns
     - 24.93 ns
     - 2.770
     - 8.78 ``hclk`` cycles (218.8 ns)
     - 5.54 to 8.31 core cycles
   * - 9.0 ns
     - 25.0 ns
     - 2.778
     - 8.76 ``hclk`` cycles (219.0 ns)
     - 5.56 to 8.33 core cycles
   * - 9.0 ns
     - 25.17 ns
     - 2.797
     - 8.72 ``hclk`` cycles (219.5 ns)
     - 5.59 to 8.39 core cycles

The ``hclk`` periods of 24.93 and 25.17 ns bound those of the testbench's runs
(24.93, 25.0, 25.06, 25.1 and 25.17 ns). The worst ratio for the acknowledge
is the smallest, the 10.0 ns grade with the fastest ``hclk`` (9.42 of 10
cycles). The worst for the availability limit is the largest, the 9.0 ns grade
with the slowest ``hclk`` (8.39 core cycles after the sweep), which is also the
one that leaves the least margin between a statistics cycle and an ``hclk``
cycle (36.0 against 25.17 ns).

A request that the slave abandons when ``rst_n`` asserts falls at the third
``hclk`` edge after the assertion, once the slave sees the available level
low. It is never carried out if the first stage of the request synchronizer
takes the low level by core edge 2051, the statistics edge before the one
that ends the counter sweep, because the statistics unit then sees the
request low when the available level is set. With ``rst_n`` at its minimum
length, edge 2051 comes at least 2,054 core cycles after the assertion, and
the crossing's bound of 25 ns adds to the three ``hclk`` cycles. This holds
while ``3 Th + 25 ns <= 2054 Tc``, with ``Th`` the ``hclk`` period and ``Tc``
the core period, and sets the longest ``hclk`` period in Clocks.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four at their periods
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` and ``hclk`` at 40 ns, dividers bypassed, resets taken
       from the pins

In ``test_mode`` the three reset synchronizers pass ``rst_n`` straight
through, and the bypass muxes give the bank and statistics trees the delayed
``clk_core``. Scan flops are swapped in after the floorplan and stitched into
eight chains by location after the first global placement: seven on the trees
rooted at ``clk_core`` and one on ``hclk``. A chain changes clock tree only
through a lockup latch, and none ends on a synchronizer's first stage.

Descriptor traffic is defined in func only. With ``test_mode`` high the queues
never hand a range to the engines, because the bank phase that times the drain
is not seen with the dividers bypassed, so ready falls for good once a queue
fills. With ``test_mode`` high and ``scan_en`` low only the reset sweeps and
register accesses are defined, and the testbench uses that state for nothing
else.

``test_mode`` may change only while ``rst_n`` is low and ``scan_en`` is low.
The bypass muxes switch with no glitch protection, so a change while the
clocks run can give a divided tree a short pulse or a lost edge. While
``rst_n`` is low every register with a reset is held and the reset
synchronizers are cleared, and in func the divider flops hold the divided
clocks low. With ``scan_en`` low the SRAM port gates stay closed in reset, so a
pulse at the change reaches no macro, and it leaves nothing that the reset
and the sweeps do not set again. After ``rst_n`` rises the block starts as
after any other reset. In func the divided clocks start at the divider
synchronizer's release, with the first statistics rising edge on a bank
rising edge, and the sweeps run.

Size
----

Utilization is the standard-cell area over the placeable rows, which are the
core less the macros, their keep-outs and the routing-only channels and gaps.
The outline is a 1.6:1 rectangle, and the first netlist sets it.

.. list-table:: Outline at the 56% target and as built
   :header-rows: 1

   * - Quantity
     - At 56%
     - As built
   * - Standard cells at synthesis, before scan
     - 526,939 um2
     - 529,864 um2 (release 1.2)
   * - Rows
     - 940,963 um2
     - 944,410 um2 (the check's count)
   * - Core
     - 2678.2 x 1673.8 um (4.48 mm2)
     - 2686.86 x 1670.08 um (4.49 mm2)
   * - Die, 10 um margin
     - 2698.2 x 1693.8 um (4.57 mm2)
     - 2707.10 x 1691.84 um (4,579,980 um2, 1.600:1)
   * - Starting utilization
     - 56%
     - 56.1%

The 56% column divides the cell area by 0.56 to give the rows, adds the
non-row area of the first built core (3,541,844 um2), and takes the 1.6:1
rectangle of that area. Its die, rounded up to 0.01 mm2, is the outline goal
of the limits: a die of at most 4,580,000 um2. The built die is the largest
1.6:1 die within the goal on the site and row grid, and its rows are brought to
56% by leaving routing-only channels along the band edges that face macro pins
(*Benguela-SGA floorplan*, Outline). Scan, the clock trees, the pin buffers and
timing repair raise the cell area to 694,207 um2 on the final layout of
release 1.2 (sign-off's figure), and the placed logic fills about 72% of the
rows.

The spare cells for metal-only fixes are placed by the layout flow and are
not part of the synthesized netlist, so the synthesis count and the starting
utilization above leave them out. They are counted apart:

.. list-table:: Cell area of the final layout by kind (um2)
   :header-rows: 1

   * - Kind
     - Release 1.3 and 1.4
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Logic, scan, pin buffers and repair
     - 679,448
     - 690,721
     - 689,105
     - 700,708
   * - Clock trees and clock gates
     - 16,487
     - 15,809
     - 17,384
     - 17,751
   * - Spare cells (81 groups of 21 cells)
     - 12,770
     - 12,770
     - 12,770
     - 12,770
   * - All (sign-off's figure)
     - 708,705
     - 719,300
     - 719,259
     - 731,229

A cell counts as a clock cell where it drives a clock net or is a clock gate.
Release 1.4 changed the function in metal alone (Statistics, Saturation
flag), so its cells are release 1.3's. In release 2.0 the logic grew by
11,273 um2. Timing repair's buffers account for 11,400 um2 of it, the
saturation flag and its gates for under 100 um2. The clock trees shrank by
678 um2, because the trunks of 1,400 um segments have fewer repeaters. In
release 2.1 the clock trees grew by 1,575 um2, mostly the inverters
of the split trunk nodes and the repeaters at the corners of the runs through
the macro-row gaps, and the logic shrank by 1,616 um2: timing repair on the
new placement took fewer buffers, the hold buffers of the ECO stage's 0.2 ns
margin included. In release 2.2 the logic grew by 11,603 um2: the antenna
diodes by 4,532 um2 and the antenna buffers by 807 um2, because the router
left its own antenna repair to the project's rounds, and the rest with the
range engine's new compare and timing repair on a new placement.

Release 1.0 had a 4.90 mm2 die (2799.56 x 1748.96 um) at 36.8% starting
utilization, because its macro rows kept openings for the pins.

Protocol models
---------------

Two Murphi models, checked with Rumur by ``make model``, cover the ordering
rules that the pipelines rely on.

The handshake model has the slave, the statistics side, the three
synchronizers as values that settle at any time, and both resets asserting and
releasing at any point. It checks that an access is carried out at most once,
only at an address that the slave raised, and that the slave returns the data
of its own access. It found two cases that the timing must exclude: a request
abandoned at ``rst_n`` that the statistics side still sees when the sweep ends
(excluded by the sweep's length), and a stale acknowledge that completes the
next access with the old data when ``hresetn`` is shorter than its minimum.
The second is kept as a variant of the model that must fail, and the
testbench applies ``hresetn`` at its minimum length in each step of the
handshake.

The engine model follows one bank edge by edge as the RTL is built: the
drain register and ``drain_take``, the pending buffer with its head, issue and
tail pointers, the read, capture and merge stages, forwarding from the two
newest results, replay by returning the issue pointer with both later issues
cancelled, and the burst FIFO with its registered free count. The statistics
side may pop at any statistics edge, and the pop reaches the free count one
bank cycle later. The update is reduced to a stored-range count (0 to 4) and an
order-sensitive hash, and a jump declares one gap per pass. Two flows and seven
ranges are checked. The model checks that every event leaves in the order of a
reference that applies each whole range when it is taken, that the final flow
states match it, that neither the FIFO nor the pending buffer overflows, and
that the end of the run can be reached from every state. It found no fault in
the engine. Two variants must fail. With the issue credit one entry short, five
jumps with no pop overflow the FIFO. Forwarding only the newest result gives a
wrong event when two ranges of a flow are issued two bank cycles apart. Runs
of more than seven ranges are left out, so a jump over four stored ranges is
followed by two other ranges at most.
The models leave out metastability, the queue, the statistics pipelines and
the real range arithmetic, which the testbench covers.
