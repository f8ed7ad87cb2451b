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

The block's supply pins are ``VPWR`` and ``VGND``, 25 horizontal met5 straps
each (3.2 um wide, 68 um apart), over vertical met4 straps and the met1 rails.
The fourteen SRAM macros take ``vccd1`` and ``vssd1`` from the met5 straps
that cross their met4 bars. met5 is the kit's top metal, so the chip cannot
reach the straps from above: its ring meets them at their west and east ends,
and the IR check of sign-off feeds each strap at those two points only
(``power.sources``, written from the final DEF by
``scripts/power_sources.py``). Signals use met1 to met4 only.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - File
     - Made by
   * - ``build/benguela_sga/final/benguela_sga.gds``, ``.def``, ``.v``
     - ``make gds``, ``make final``
   * - ``build/benguela_sga/views/benguela_sga.lef`` and one Liberty view a
       corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
     - ``make views``, each corner in a session of its own from the
       functional SDC without its driving cells
   * - ``build/benguela_sga/clocks/skew.rpt``: insertion delay and skew of
       each tree, and launch-to-capture skew on the crossings among the three
       synchronous clocks, in both modes at ss and ff
     - ``make clock-report``

The design is one flat level with no hardened partition inside it, so flat
timing across a hierarchy does not apply to the block itself. The chip's own
flat timing reads the block's netlist and SPEF, or its Liberty views.
