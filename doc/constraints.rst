Benguela-SGA timing constraints
===============================

The block is timed in two modes, each with its own SDC file. In the functional
mode (``constraints/func.sdc``) the core clock enters at ``clk_core``, the
bank and statistics clocks are divided from it, and the fabric clock ``hclk``
is asynchronous to all three. In the scan shift mode
(``constraints/shift.sdc``) the bypass muxes pass the core clock to every
tree, so only ``clk_core`` and ``hclk`` exist. Both files are read by
synthesis, by every layout stage and by sign-off, on the flat netlist, so they
name ports and leaf pins only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Defined on
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``clk_core``
     - func
     - port ``clk_core``
     - 10
     - 0.3
   * - ``clk_bank``
     - func
     - output of the ``mux2_4`` cell in ``u_clock_gen.u_bank_mux``, divide by 2 of
       ``clk_core``
     - 20
     - 0.6
   * - ``clk_stat``
     - func
     - output of the ``mux2_4`` cell in ``u_clock_gen.u_stat_mux``, divide by 4 of
       ``clk_core``
     - 40
     - 1.2
   * - ``hclk``
     - func
     - port ``hclk``
     - 25
     - 0.75
   * - ``clk_core``
     - shift
     - port ``clk_core``
     - 40
     - 1.2
   * - ``hclk``
     - shift
     - port ``hclk``
     - 40
     - 1.2

Setup uncertainty is 3% of each period, and hold uncertainty is 0.05 ns on
every clock. The generated clocks are placed on the bypass mux outputs, which
are the roots of their trees, and their pins are found by a query on the cell
type under the mux instance. The statistics divider toggles only where the
bank divider rises, so both generated clocks rise with ``clk_core`` at time 0,
as the SDC assumes. Every path among ``clk_core``, ``clk_bank`` and
``clk_stat`` is timed at its default single-cycle relation.

Cell delays and net delays are derated by 0.95 early and 1.05 late. The SRAM
macros have a typical view only, so their cell delays are derated by 0.90 and
1.10.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - Input
     - func
     - shift
     - Effect
   * - ``test_mode``
     - 0
     - 1
     - selects the dividers or the delayed core clock at the bypass muxes, and
       the synchronized or the pin resets
   * - ``scan_en``
     - 0
     - 1
     - selects functional or scan data at the scan flops

Sign-off holds both inputs by case analysis in both modes. The layout flow
leaves ``scan_en`` free in shift mode (``flow/timing.tcl``), so that repair sees
the enable's buffer tree and the paths into the enable pins. With the case
analysis in place the tree is a constant to the timer, and its slew would go
unchecked.

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers of
the port's clock (``at_mean_arrival`` of the sign-off helper). Before the clock
tree this is the clock itself, and afterwards a reference pin at the register
nearest the mean. Every input is driven by a ``sky130_fd_sc_hd__buf_4``,
clocks included, and every output has a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Max (ns)
     - Min (ns)
     - Left inside the block (ns)
   * - ``desc*_valid``, ``desc*_data``
     - func
     - ``clk_core``
     - 6.5
     - 0.8
     - 3.2
   * - ``desc*_ready``
     - func
     - ``clk_core``
     - 6.5
     - 0.0
     - 3.2
   * - ``h*`` but ``hclk``, ``hresetn`` included
     - func
     - ``hclk``
     - 11.0
     - 0.0
     - 13.25
   * - ``test_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - func
     - ``clk_core``
     - 4.0
     - 0.0
     - 5.7
   * - ``scan_in[7]``, ``scan_out[7]``
     - func
     - ``hclk``
     - 10.0
     - 0.0
     - 14.25
   * - every port but the clocks
     - shift
     - ``clk_core``, or ``hclk`` for ``h*`` and chain 7
     - 16.0
     - 0.0
     - 22.8

The time left inside is the period less the port delay and the setup
uncertainty. A descriptor input has 10 - 6.5 - 0.3 = 3.2 ns to reach its lane
register, and ``desc*_ready`` has the same 3.2 ns from the clock to the pin,
so both stand at the pins. The AHB-Lite ports have 25 - 11 - 0.75 = 13.25 ns.
The test ports take 40% of their clock's period, which in shift leaves
40 - 16 - 1.2 = 22.8 ns. ``hresetn`` is released on ``hclk`` by the fabric, so
it is timed as recovery and removal at the slave's registers against its input
delay.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay 10 -ignore_clock_latency -from rst_n``, no hold
     - func
     - ``rst_n`` is asynchronous and reaches only the four reset synchronizers
       (core, divider, bank and statistics). The bound is a quarter of its
       shortest pulse at 100 MHz, four core cycles (40 ns).
   * - ``set_max_delay 40 -ignore_clock_latency -from rst_n``, no hold
     - shift
     - ``test_mode`` passes ``rst_n`` around the reset synchronizers to every
       register, the divider flops at the clock root among them. ``rst_n`` is
       held inactive while the chains shift and stays asynchronous, so it is
       bounded to one shift period rather than given an input delay, which
       would make the root flops port registers of ``clk_core``.
   * - ``set_max_delay 25 -ignore_clock_latency`` from ``hclk`` to
       ``clk_stat`` and back, no hold
     - func
     - the handshake crossing, bounded as derived below
   * - ``set_max_delay 25 -ignore_clock_latency`` from ``hclk`` to
       ``clk_core`` and back, no hold
     - shift
     - the same crossing, whose statistics side runs on ``clk_core`` in this
       mode

The host request and acknowledge pass two-flop synchronizers, and the address,
command, write data and read data stay stable while the request is up. A word
launched with its request is read on the far side only after the request has
passed both synchronizer stages, which is at least two periods of the far
clock (80 ns into ``clk_stat``, 50 ns into ``hclk``). A bound of one ``hclk``
period (25 ns) on every path of the crossing therefore settles each word long
before it is read, and also keeps the request's own delay to the first stage
well within one period of either clock. Hold is not checked on these paths
because the synchronizers take any arrival time.

No exception cuts a path among the three synchronous clocks.

Design rules
------------

The design's maximum transition is 1.0 ns. The SRAM Liberty sets 0.04 ns on the
address and mask pins (``addr0``, ``addr1`` and ``wmask0``), which no cell can
drive. The flow therefore reads a copy of that Liberty without the limit, the
SDC's 1.0 ns holds those pins instead, and the sign-off configuration lists
them as macro pins with that reason. Their setup and hold tables do not depend
on the input slew, so the relaxed limit changes no check at them.
