Benguela-SGA clocking
=====================

The block has three synchronous clock trees and one asynchronous tree. All
three synchronous trees start at the ``clk_core`` pin in the middle of the
south edge, pass one root cell pair in ``u_clock_gen`` and must land on the
same edge, since every path among ``clk_core``, ``clk_bank`` and ``clk_stat``
is timed at its single-cycle relation. ``hclk`` enters at the north edge and
clocks the AHB-Lite slave alone.

Trees
-----

.. list-table::
   :header-rows: 1

   * - Tree
     - Root cells
     - Clock in func
     - Clock in shift
     - Sinks
   * - core
     - ``u_core_delay`` (``clkdlybuf4s25_1``), ``u_core_mux.u_mux2`` (``mux2_4``,
       select tied)
     - ``clk_core``
     - ``clk_core``
     - 3,975 flops
   * - bank
     - divider flop ``bank_q``, ``u_bank_mux.u_mux2``; ``u_bank_delay`` in shift
     - ``clk_bank``, generated on the mux output
     - ``clk_core``
     - 2,895 flops, 24 clock pins of the bank SRAMs
   * - stat
     - divider flop ``stat_q``, ``u_stat_mux.u_mux2``; ``u_stat_delay`` in shift
     - ``clk_stat``, generated on the mux output
     - ``clk_core``
     - 208 flops, 4 clock pins of the statistics SRAMs, 2 histogram clock gates
       with 1,024 flops each
   * - hclk
     - none
     - ``hclk``
     - ``hclk``
     - 62 flops

The divider flop of the bank tree is clocked straight from the ``clk_core``
pin, ahead of the trees. The statistics divider flop and the two stages of the
divider's reset synchronizer share one ``clkbuf_8`` (``croot_flops``), which
also drives the statistics bypass delay cell, so that at most one register
hangs on the pin and both modes see the buffer's delay on that tree. The tree
whose taps end earlier gets the buffer. These flops exchange data only among
themselves, so they are not counted as sinks of the core tree.

Root delays
~~~~~~~~~~~

The root cells set where each tree starts. The times below are from the pin
to the mux output, midway between early and late arrival, with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - func, ss (ns)
     - shift, ss (ns)
     - func, ff (ns)
     - shift, ff (ns)
   * - core (delay cell and mux)
     - 1.05
     - 1.05
     - 0.36
     - 0.36
   * - bank (divider flop and mux)
     - 1.24
     - 1.01
     - 0.41
     - 0.35
   * - stat (divider flop and mux)
     - 1.25
     - 1.03
     - 0.42
     - 0.35

The divider flop's clock-to-output (0.71 ns at ss) is longer than the delay
cell (0.52 ns), so in func the divided trees start 0.2 ns after the core tree.
In shift the bypass delay cells give them a start 0.03 ns before it. The
balance described below is struck in func at the slow corner, so in shift the
divided trees land 0.2 to 0.3 ns early on the mean. That is within the skew
limit, and shift runs at 40 ns. The table gives the delays without the root
buffer, which adds the same delay to the statistics tree in both modes.

Construction
------------

A tree built by the tool's tree builder from each mux output reached 5 ns of
insertion at the slow corner, with branches that crossed the die twice and
chains of balancing cells near the root. The trees are therefore built in
three parts by ``flow/cts.tcl``.

Taps. The register and macro clock pins of each tree are grouped by regions of
400 by 350 um, which follow the macro rows and the bands between them. A
region with fewer than 20 pins joins the nearest large region within 300 um,
or else stays a tap of its own, as the lone SRAM clock pins do. Each histogram
clock gate is a tap of its own, and is sized up to ``sdlclkp_4`` because it
drives the deepest local tree. The three trees have 48 taps in all.

Trunks. Each trunk starts at a ``clkinv_16`` beside its root mux. The taps are
split in four, twice in two along the longer side, with a ``clkinv_16`` at
the middle of each group, until a node reaches three taps or fewer. The clock
gates hang on the root inverter, so that their 1 ns local trees start early.
Every trunk wire is repeated by a ``clkinv_16`` each 1,000 um, nearer where a
driver has several branches. An inverter stage takes about 0.25 ns at the
slow corner against about 0.45 ns for a buffer over the same wire. Each tap is
driven by a ``clkinv_16`` or a ``clkbuf_16``, whichever gives its local tree
a true clock.

Local trees. The tree builder builds the tree under each tap net, with a skew
bound of 0.1 ns. They are zero to six levels deep.

Balance
-------

Before balancing, the mean arrival at the taps spans 2.27 to 3.95 ns at the
slow corner in func. The spread comes from the distance of each tap from the
root (up to 2,400 um), from the depth of its local tree (the histogram gates
carry 1,024 flops), and from the 0.2 ns later start of the divided trees.

Each tap is measured by the mean arrival at its registers and macros, and the
early taps get delay in front of the tap cell: first ``clkdlybuf4s50_1``
cells, then ``clkbuf_4`` cells, each tap's pad delay learnt from its previous
round, and last a single pad whose size comes nearest. Delay at the taps
leaves the skew of each local tree as built, and one target for all three
trees makes the divided trees land on the root's edges. Padded taps aim
0.2 ns short of the latest tap, because the wiring between pads, which the
placement estimate misses, added up to 0.3 ns after routing on a run without
that allowance. On the final layout the tap arrivals span 2.44 to 3.96 ns
before balancing and 3.68 to 3.96 ns after it, on the placement estimate.

The tree cells are kept out of timing repair. Port budgets count from the
register nearest the mean arrival of their clock, which the SDC finds once
``::clock_tree_built`` is set.

Results
-------

Final layout, parasitics extracted with the kit's maximum and minimum rules,
figures of ``make clock-report``. Insertion counts from the ``clk_core`` pin,
midway between early and late arrival, SRAM clock pins included.

.. list-table:: Insertion delay and skew (ns)
   :header-rows: 1

   * - Tree
     - func ss min / mean / max
     - skew
     - shift ss max
     - skew
     - func ff max
     - skew
   * - core
     - 3.57 / 3.70 / 3.80
     - 0.23
     - 3.80
     - 0.23
     - 1.44
     - 0.13
   * - bank
     - 3.47 / 3.63 / 3.78
     - 0.31
     - 3.56
     - 0.31
     - 1.40
     - 0.14
   * - stat
     - 3.59 / 3.76 / 3.93
     - 0.35
     - 3.64
     - 0.35
     - 1.44
     - 0.15
   * - hclk
     - 0.69 / 0.70 / 0.71
     - 0.03
     - 0.71
     - 0.03
     - 0.28
     - 0.02

.. list-table:: Worst launch-to-capture clock skew on paths between trees (ns)
   :header-rows: 1

   * - Launch
     - Capture
     - Paths
     - func ss
     - shift ss
     - func ff
   * - core
     - bank
     - 1,879
     - -0.22
     - -0.43
     - -0.13
   * - core
     - stat
     - 32
     - 0.09
     - -0.26
     - 0.03
   * - bank
     - core
     - 1,713
     - 0.18
     - 0.40
     - 0.11
   * - bank
     - stat
     - 6,178
     - 0.34
     - 0.27
     - 0.14
   * - stat
     - core
     - 2
     - 0.09
     - 0.38
     - 0.09
   * - stat
     - bank
     - 48
     - -0.12
     - 0.14
     - -0.07

The largest crossing skew is in shift, from core to bank, where the divided
trees land early by the difference between the divider flop and the bypass
delay cell. The SDC sets no clock-path slew limit, so the report reads no
clock slew. The figures are from the layout of commit ``5cb57cd``, which release 1.0
(commit ``30dcba0``, run record r06) repeats byte for byte.

The limits are the specification's: 4.0 ns of insertion and 0.6 ns of skew,
within each clock and on every path among the three.
