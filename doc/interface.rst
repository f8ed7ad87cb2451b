Benguela-SGA interface
======================

This document gives what is seen at the ports and registers of
``benguela_sga``. The behaviour behind them is in *Benguela-SGA
specification*. The clock gates and the macro accesses of release 1.2
(*Benguela-SGA specification*, Clock gating and Macro accesses) change
nothing that is seen here: every port, register, response and timing below is
that of release 1.1, apart from ``STATUS``, whose bits 1 and 15:12 were added
by the metal revision of release 1.4 and are kept by release 2.0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - south, middle
     - core clock, 100 MHz (111.1 MHz at the faster grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south, middle
     - reset of the core, bank and statistics domains, active low
   * - ``desc0_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - lane 0 descriptor valid
   * - ``desc0_data``
     - in
     - 64
     - ``clk_core``
     - west
     - lane 0 descriptor
   * - ``desc0_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - lane 0 ready, a register output
   * - ``desc1_valid``, ``desc1_data``, ``desc1_ready``
     - 
     - 
     - ``clk_core``
     - west
     - lane 1, as lane 0
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB-Lite clock, asynchronous to ``clk_core``, with a period within the
       range of *Benguela-SGA specification*, Clocks
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite reset, asserted asynchronously, released on ``hclk``
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - ``hclk``
     - north
     - AHB-Lite slave outputs, register outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan modes: bypasses the dividers and the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - 8
     - 
     - south
     - scan chain inputs; chain 7 is on ``hclk``, the others on ``clk_core``
   * - ``scan_out[7:0]``
     - out
     - 8
     - 
     - south
     - scan chain outputs

``desc*_data[63:28]`` is not read. ``hsize`` is checked, ``hprot`` and
``hburst`` are not ports, and bursts are taken as single transfers.

Descriptor handshake
--------------------

A lane transfers a descriptor at each rising edge of ``clk_core`` where valid
and ready are both high. Valid may be raised at any time and need not wait for
ready. The data is sampled only at a transfer. Ready is low from ``rst_n``
until both reset sweeps have ended, about 20.6 us after ``rst_n`` rises at the
10.0 ns core period and 18.5 us at 9.0 ns (*Benguela-SGA specification*,
Reset timing).
Ingress keeps the two lanes' descriptors in a shared two-entry skid buffer of
lane pairs, and forwards a pair only to queues with at least four free
entries. Ready falls on both lanes when the pair at the head of the buffer is
held back and the buffer could not take another pair. A held lane also holds
the other, and ready can fall without a transfer.

Registers
---------

Every register is 32 bits wide and is accessed with ``hsize = 2`` at a word
address. All other sizes, unaligned addresses, unmapped addresses, writes to
any register but ``CONFIG``, and every access while the statistics are not
available are answered with a two-cycle ERROR response, and have no effect.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000 + 4*f``
     - ``FLOW_COUNT[f]``
     - read
     - 0
     - counters of flow ``f`` (0 to 1023): lost in bits 19:0, bursts in 31:20
   * - ``0x1000 + 4*f``
     - ``FLOW_COUNT_CLR[f]``
     - read and clear
     - 0
     - as ``FLOW_COUNT[f]``, and the word is cleared
   * - ``0x2000 + 4*i``
     - ``BURST_HIST[i]``
     - read
     - 0
     - burst length histogram bin ``i`` (0 to 31)
   * - ``0x2080 + 4*i``
     - ``RUN_HIST[i]``
     - read
     - 0
     - good run histogram bin ``i``
   * - ``0x2100 + 4*i``
     - ``BURST_HIST_CLR[i]``
     - read and clear
     - 0
     - as ``BURST_HIST[i]``, and the bin is cleared
   * - ``0x2180 + 4*i``
     - ``RUN_HIST_CLR[i]``
     - read and clear
     - 0
     - as ``RUN_HIST[i]``, and the bin is cleared
   * - ``0x3000``
     - ``CONFIG``
     - read, write
     - 16
     - bits 4:0 age limit ``L``; a gap is declared once the age passes it.
       Bits 31:5 read 0 and ignore writes
   * - ``0x3004``
     - ``STATUS``
     - read (bit 1 clears on read)
     - 0x0000_2041
     - bit 0 available (reads 1), bit 1 ``SATURATED``, bits 7:4
       ``NUM_BANKS``, bits 15:12 ``REVISION`` (reads 2). Other bits read 0
   * - ``0x3008``
     - ``ERROR_DROPS``
     - read
     - 0
     - descriptors dropped for the error flag, saturating
   * - ``0x3010 + 4*b``
     - ``LATE_COUNT[b]``
     - read
     - 0
     - late sequence numbers of bank ``b``, saturating

``CONFIG``, ``SATURATED`` and the counters keep their values through
``hresetn`` and are reset by ``rst_n``. With two banks ``LATE_COUNT[2]`` and
``LATE_COUNT[3]`` are unmapped.

``SATURATED`` is set when an event taken by either counter pipeline holds a
flow's lost count at 1,048,575 or its burst count at 4,095 because the sum
would pass it. An event that brings a count exactly to its limit does not set
it. A read of ``STATUS`` returns the flag and clears it. The flag tells the
host that some ``FLOW_COUNT`` word has saturated, so a loss model fitted from
the counters is wrong, without reading all 1,024 words.

``REVISION`` numbers the revisions of the layout. Release 1.3 reads 0 in
these bits and in bit 1. Release 1.4, the metal revision that added
``SATURATED``, reads 1. Release 2.0, a revision of every layer with the flag
in the sources, reads 2. ``SATURATED`` behaves alike in releases 1.4 and 2.0.

Access timing
-------------

Every access that is answered OKAY stalls the data phase with ``hreadyout``
low while the request crosses to ``clk_stat`` and back. With ``hclk`` at
25 ns the data phase has these wait states (*Benguela-SGA specification*,
Host interface):

.. list-table::
   :header-rows: 1

   * - Address phase
     - 10.0 ns core
     - 9.0 ns core
   * - four or more ``hclk`` cycles after the edge that ends the data phase of
       the last access answered OKAY
     - 7 to 10
     - 6 to 9
   * - at that edge
     - 11 to 14
     - 10 to 13

Each ``hclk`` cycle between that edge and the address phase, up to four, takes
one wait state off both ends of the second row. A write takes ``hwdata`` in
its data phase. An ERROR response takes two cycles: ``hresp`` high with
``hreadyout`` low, then both high. The slave accepts a transfer in the first
``hclk`` cycle after ``hresetn`` rises. ``hclk`` may stop between transfers and
while ``hresetn`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A host access and an event of one flow in adjacent statistics slots
     - the later slot takes the earlier slot's result. A read returns every
       event whose slot came before it. A read and clear returns those, and
       the event in the next slot counts from zero
   * - A host access and events waiting on one counter pipeline
     - the host access takes the next slot; events wait in their burst FIFO
   * - Two increments to one histogram bin in one cycle
     - the bin grows by two
   * - A histogram read or read and clear against an increment in the same
       cycle
     - the read returns the value before the increment; a clear leaves the
       increment in the bin
   * - Two lanes with descriptors of one flow in one cycle
     - lane 0 is placed first, then lane 1 against the queue as lane 0 left
       it; both can fold into one entry
   * - A fold into the queue's oldest entry in the cycle it moves to the drain
       register
     - the fold is included in the range that drains
   * - Descriptors of one flow in different cycles
     - whether they fold into one range is free within the rules of the
       coalescing queue
   * - Events from the two banks of one counter pipeline in one cycle
     - one is taken; the two banks take turns
   * - A ``CONFIG`` write while ranges are being processed
     - the new limit applies from some update within two bank cycles; the
       order against a given update is free
   * - A host access and the assertion of ``rst_n``
     - an access taken after ``rst_n`` asserts is answered with ERROR. One
       taken before may still complete with OKAY
   * - ``hresetn`` during an access
     - the access is abandoned with no response. The statistics unit can
       still take it up to two statistics cycles after ``hresetn`` asserts,
       while the request passes its synchronizer, and an access taken so is
       carried out: a read and clear still clears its word, and a ``STATUS``
       read still clears ``SATURATED``, with the value lost to the host
   * - A saturating event and a ``STATUS`` read in one statistics cycle
     - the read returns the flag as it was before that cycle, and the flag is
       set afterwards. A saturation falls in the statistics cycle that ends
       with the write of its counter word (from edge ``s`` to ``s+1`` of its
       slot), and a read in the cycle that ends with the load of the read data
       holding register
   * - Saturating events in both counter pipelines in one cycle
     - the flag is set once
   * - A ``STATUS`` read while the flag is clear and no event saturates
     - the flag stays clear
