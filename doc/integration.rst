Benguela-SGA integration notes
==============================

These notes are for the chip team that places ``benguela_sga``. The ports and
registers are in *Benguela-SGA interface*, the behaviour in *Benguela-SGA
specification*.

Clocks
------

``clk_core`` (100 MHz) comes from the chip clock unit and enters at the middle
of the south edge. The block divides it by 2 and by 4 for its bank and
statistics clocks, and all three trees are built inside the block from the
``clk_core`` pin. The chip tree must be balanced to the block's register
leaves, because the descriptor port budgets count from the mean clock arrival
at the port registers (see Ports). The measured insertion delay is in the
clock report of the hand-off.

``hclk`` (40 MHz) is asynchronous to ``clk_core`` and enters on the north
edge. Every crossing between it and the statistics clock is a request and
acknowledge handshake through two-flop synchronizers inside the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - asynchronous
     - any time, synchronized inside the block
     - 40 ns
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, as AHB-Lite requires, timed against an
       11 ns input delay
     - 10 ``hclk`` cycles

After ``rst_n`` the block clears its memories for about 20.6 us, with ready
low and every AHB-Lite access answered with ERROR until it is done.

Ports
-----

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``desc*_valid``, ``desc*_data``
     - ``clk_core``
     - 6.5 ns input delay, at least 0.8 ns
   * - ``desc*_ready``
     - ``clk_core``
     - 6.5 ns output delay
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 11 ns input and output delay
   * - ``scan_*``, ``test_mode``
     - ``clk_core``
     - 40% of the period

Inputs are timed with a ``sky130_fd_sc_hd__buf_4`` driver and outputs with a
10 fF load. Descriptor inputs, ready and every AHB-Lite output are registered
at the pins.

Test
----

``test_mode`` high bypasses the dividers and the reset synchronizers, so that
every register runs on ``clk_core`` and every reset comes from its pin.
``scan_en`` selects shift. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 6 on the trees rooted at ``clk_core``, chain 7 on
``hclk``. Both inputs must be held low in functional mode.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, on met4 straps with met5
straps above, which the chip grid feeds from above. The fourteen macros take
their supply from the met5 straps that cross them. Signals use met1 to met4
only.
