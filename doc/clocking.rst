Benguela-SGA clocking
=====================

The block has three synchronous clock trees and one asynchronous tree. All
three synchronous trees start at the ``clk_core`` pin, which enters through
the gap of the south macro row nearest the middle (x = 1619 um). They pass
one root cell pair in ``u_clock_gen`` and must land on the same edge,
since every path among ``clk_core``, ``clk_bank`` and ``clk_stat`` is timed at
its single-cycle relation. ``hclk`` enters at the north edge and clocks the
AHB-Lite slave alone.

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
     - 4,125 flops, 3,572 of them behind the four queue gates and their copies
   * - bank
     - root buffer ``croot_flops`` (``clkbuf_8``), divider flop ``bank_q``
       (``dfrtp_1``), ``u_bank_mux.u_mux2``; ``u_bank_delay``
       (``clkdlybuf4s50_1``) behind the same buffer in shift
     - ``clk_bank``, generated on the mux output
     - ``clk_core``
     - 2,895 flops, 24 clock pins of the bank SRAMs, each behind its port gate
   * - stat
     - divider flop ``stat_q`` (``dfrtp_1``), ``u_stat_mux.u_mux2``;
       ``u_stat_delay`` (``clkdlybuf4s50_1``) in shift
     - ``clk_stat``, generated on the mux output
     - ``clk_core``
     - 209 flops, 4 clock pins of the statistics SRAMs behind their port
       gates, 2 histogram clock gates
       with 1,024 flops each
   * - hclk
     - none
     - ``hclk``
     - ``hclk``
     - 62 flops

Sign-off allows at most one register on the ``clk_core`` pin with no tree
between, so one divider flop alone is clocked straight from the pin, ahead of
the trees. One ``clkbuf_8`` (``croot_flops``) drives the other divider flop,
the two stages of the divider's reset synchronizer and the bypass delay cell
of the same tree, so that shift sees the buffer's delay on that tree as func
does. These flops exchange data only among themselves, so they are not counted
as sinks of the core tree. This is the arrangement of release 1.0.

The buffer goes in front of the divided tree whose latest tap ends earlier
before the buffer is inserted, on the placement estimate at the tree stage,
so that the buffer adds nothing to the latest tap. ``CTS_BUFFERED_TREE`` can
name the tree instead. On the layout of release 1.2 the latest bank tap ended
at 4.029 ns and the latest statistics tap at 3.729 ns, so the buffer stands in
front of the statistics divider flop, where it takes about 0.26 ns at the slow
corner. In outline trial D, built by the same rule, the buffered statistics
tree ended latest after routing (4.067 ns). On the layout of release 2.0 the
latest bank tap ended at 3.658 ns and the latest statistics tap at 3.729 ns,
so the buffer stands in front of the bank divider flop, and the statistics
divider flop is the register on the pin. The bank tree then ends latest, at
3.981 ns routed.

Root delays
~~~~~~~~~~~

The root cells set where each tree starts. The times below are from the pin
to the mux output on the rising edge, midway between early and late arrival,
with extracted parasitics. Each includes 0.095 ns at ss and 0.038 ns at ff
between the pin and the root cells, mostly the driving cell that the SDC sets
on the pin. The tree behind the root buffer also includes it, 0.258 ns at ss
and 0.091 ns at ff on the layout of release 1.2.

.. list-table:: Root delays on the layout of release 2.0 (ns)
   :header-rows: 1

   * - Tree
     - func, ss
     - shift, ss
     - func, ff
     - shift, ff
   * - core (delay cell and mux)
     - 1.080
     - 1.080
     - 0.373
     - 0.373
   * - bank (root buffer, divider flop or delay cell, and mux)
     - 1.627
     - 1.622
     - 0.540
     - 0.599
   * - stat (divider flop or delay cell, and mux)
     - 1.423
     - 1.383
     - 0.467
     - 0.513

Release 1.2 had the root buffer on the statistics tree, whose root then took
1.655 ns at ss, with the bank root at 1.349 ns and the core root at
1.092 ns.

At the slow corner the divider flop's clock-to-output is 0.78 ns on the bank
tree and 0.79 ns on the statistics tree. In shift the divided trees start at
their bypass delay cells instead. The tree stage replaces these cells, which
synthesis leaves as ``clkdlybuf4s25_1`` (0.50 and 0.52 ns in place), by
``clkdlybuf4s50_1`` (0.83 and 0.84 ns), the delay cell nearest the divider.
On the layout of release 1.2, at the slow corner, shift starts the bank tree
0.013 ns after func and the statistics tree 0.043 ns before it. At the fast
corner, where the delay cell is the slower, shift starts both about 0.05 to
0.06 ns after func. Outline trial D,
built with the clock scripts of release 1.0, started the divided trees
0.35 ns earlier in shift than in func, and its crossing skew from core to bank
reached 0.592 ns in shift at the slow corner.

The divider flops keep their synthesized size. Swapped in on this layout, a
``dfrtp_2`` has about the same clock-to-output (0.77 and 0.79 ns on a layout with the same root cells), and a
``dfrtp_4`` a longer one (0.86 and 0.87 ns). The ``dfrtp_2`` gives the mux a
sharper edge, which moves the bank and statistics roots 0.02 and 0.05 ns
earlier. On release 2.0's placement a ``dfrtp_4`` took the latest bank and
statistics taps 0.05 and 0.04 ns later (run record r16).

The core delay cell keeps ``clkdlybuf4s25_1``, so at the slow corner the core
tree starts 0.55 ns before the bank tree and 0.34 ns before the statistics
tree on the layout of release 2.0, and its taps take that difference as
padding. The balance described below is struck in func at the slow corner,
and shift starts every tree within 0.05 ns of func there.

Construction
------------

A tree built by the tree builder from each mux output reached 5 ns of
insertion at the slow corner, with branches that crossed the die twice and
chains of balancing cells near the root. The trees are therefore built in
three parts by ``flow/cts.tcl``.

Taps. The register and macro clock pins of each tree are grouped by regions of
400 by 350 um. Each band between the macro rows lies within one row of regions
(the south band within y = 350 to 700 um, the north band within y = 1,050 to
1,400 um). A region with fewer than 40 pins joins the nearest large region
within 300 um, or else stays a tap of its own, as the lone SRAM clock pins do.
Every clock gate drives its registers or macro pin as a leaf of the tree.
A gate whose registers spread over several regions is copied, one copy for
each region of its registers, with the same enable and test enable. The
histogram gates, over 1,024 bins packed in one block, are not copied: copies
put one of them three repeaters from the root and took the statistics tree
to 4.049 ns, against 3.937 ns with one gate at the centre of the bins. Each
gate or copy is sized up to ``sdlclkp_4`` and moved to the centre of its own
registers, where the tree under it is shortest. One gate placed at the
centre of an engine's 560 registers had a local tree six levels and 1.6 ns
deep. Gates and copies with 300 registers or more (parts of a queue's
entries, and the histogram gates) hang on the root inverter, because their
local trees are the deepest. The others, among them the SRAM port gates that
each drive one clock pin, are taps of the trunk like any region.

Trunks. Each trunk starts at a ``clkinv_16`` beside its root mux. The taps are
split in four, twice in two along the longer side, with a ``clkinv_16`` at
the middle of each group, until a node reaches six taps or fewer. The large
clock gates hang on the root inverter, so that their local trees start early.
Every trunk
wire is repeated by a ``clkinv_16`` each 1,400 um, nearer where a driver has
several branches. An inverter stage takes about 0.25 ns at the slow corner
against about 0.45 ns for a buffer over the same wire. Release 1.3 repeated
each 1,000 um. On release 2.0's placement that left the bank tree at
4.047 ns routed, and the longer segment, which drops a stage from the far
taps, took the latest tap 0.12 ns earlier on the placement estimate.

Each tap is driven by a ``clkinv_16`` or a ``clkbuf_16``, whichever gives its
local tree a true clock. Where a tap would need the buffer, one repeater is
dropped from the way to it so that it takes an inverter, provided that the
repeaters left stay within 1.3 segments of each other. The spacing after the
drop is (length - first) / (count - 1), where first is the distance to the
first repeater and count the number of repeaters before the drop, or the whole
length where the way has a single repeater. Where the spacing would be wider,
or the way has no repeater, the tap takes the buffer. A repeater is never
added for parity, because an inverter stage with its wire takes longer than a
buffer at the tap. Two parity inverters 52 um apart had added about 0.3 ns to
the latest bank tap. The layout of release 1.2 has 67 taps, the clock gates
and their copies among them.

The trunks are routed with the default wiring rule. On the extracted layout
of this release the wire's own delay on trunk segments of 700 to 1,600 um is
0.01 to 0.04 ns, while the inverter that drives the segment takes 0.22 to
0.38 ns at the slow corner, more on the longer segments. The stage delay is
therefore that of the driver loaded by the wire's capacitance, and a wider
rule would add capacitance.

Local trees. The tree builder builds the tree under each tap net, with a skew
bound of 0.1 ns, up to 40 sinks under each leaf buffer, and only the strong
clock cells (``clkinv`` and ``clkbuf`` of sizes 16 and 8, ``inv_16``,
``inv_12`` and ``buf_16``), as the tree builder's options in the make include
give. The local trees are zero to four levels deep. With the builder's full
cell list and the spare cells of release 1.3 placed, a bank tap of 500
registers got an ``inv_6`` of fanout one below its root and a level of
seventeen leaves, ended 0.14 ns later than in release 1.2, and took the
routed trees to 4.069 ns. With the strong cells alone the same placement
ended at 3.936 ns. The cluster size was judged at the tree stage by the latest tap
before balancing, on the placement estimate. With the builder's default
clusters that tap had a four-level local tree with a ``clkinv_2`` in it.
Release 1.1 used 50 sinks. On the first layout with clock gates that left
leaf buffers of about 30 registers under one queue gate, fed by a
``clkinv_16`` that drove 14 of them, at 161 ps on the registers at typical,
and a tap of 25 spread registers with no local tree at 182 ps, against
sign-off's 150 ps. With 40 sinks to a leaf and regions below 40 pins joined
to their neighbours, the placement estimate of the worst clock pin at typical
fell from 0.145 to 0.115 ns and the latest tap moved from 4.002 to 3.985 ns.

.. list-table:: Leaf clusters and the latest tap before balancing
   :header-rows: 1

   * - Sinks under a leaf buffer
     - Latest tap (ns)
   * - builder's default
     - 4.194
   * - 30, buffers ``clkbuf`` and ``clkinv`` of sizes 16 and 8 only
     - 4.002
   * - 40
     - 3.963
   * - 50
     - 3.941
   * - 64
     - 3.942

At 64 sinks the builder also reserves more skew for what legalizing and
routing may add (147 ps against 121 ps at 50).

A tap with fewer sinks than a cluster gets no local tree, and its tap cell
drives the registers directly. Such a tap needs a strong edge at its input:
on an earlier layout the balance had put a ``clkbuf_1`` in front of the
``clkinv_16`` of a tap with 33 registers, whose input edge was then 0.77 ns at
the slow corner, and the registers saw 0.257 ns at the slow corner and 171 ps
at the typical corner, against the 150 ps that sign-off allows on clock pins
at typical. A sink slew limit given to the tree builder changed nothing there,
because the builder's estimate on that net (0.146 ns) was already under its
aim. The cell right in front of a tap cell is therefore never a delay cell or
a buffer weaker than a ``clkbuf_4`` (see Balance).

Clock gates
-----------

The queues, the histograms and every SRAM port are clocked through
``sdlclkp`` gates (see the specification, Clock gating). A gate costs its
tap about 0.3 ns against a ``clkinv_16`` tap cell at the slow corner
(0.32 ns into one SRAM pin, 0.42 to 0.46 ns into a local tree), so gates were
put only where the latest tap stays near release 1.1's.

A gate on each engine's pipeline (pending ranges, read and merge stages,
results and late count, about 560 registers) was built and taken out again.
Its copies sat in the bank trunk behind four to six inverter stages, and
with the gate and its local tree the latest bank tap reached 4.64 ns at the
tree stage with three taps to a trunk node and 4.25 ns with six, against
3.93 ns without the gate. The engine registers run at 50 MHz, so the gate
would have saved about 4 mW. The burst FIFO words (enable from the merge
path), the drain registers (their enable is high in every second core cycle
while the queue is empty), the statistics slot registers (134 registers at
25 MHz) and the ingress push copies keep enables without a gate for the same
reason or because they are too few to pay for a tap.

A gate's enable is captured at its clock pin, which stands ahead of its
registers by the gate's own stage and the local tree under it. For the
gates on the root this lead is about 1.1 ns, so the paths into their enables
have a launch-to-gate skew beyond 0.6 ns (see Results). These are clock
gating checks with a full cycle of setup slack and hold margin in the early
gate clock. They stay listed in ``signoff/pending``.

Two ways of shortening the lead were tried. Gates small enough to need no
local tree, as taps of the trunk, multiplied the taps and took the latest tap
to 4.6 ns (release 1.2). Copies of each gate at the leaves of its registers'
taps, each driving up to 12 registers, kept the taps as they were (run record
r12). An ``sdlclkp_4``, the strongest gate of the kit, still takes 0.46 to
0.48 ns at ss to drive 12 registers, so the copies lead their registers by
most of the 0.6 ns before the spread of the tree counts. With taps of their
own, set 0.2 ns early, for the registers that launch the enables, the worst
launch-to-gate skew on the placement estimate came to -0.638 ns, from a queue
register behind its own gate, and the statistics tree ended about 0.15 ns
later than with the gates at the root, which leaves the 4.0 ns insertion
limit no margin. The 559 copies also took about 11,000 um2 in the bands that
global routing already overflows. The trees keep the gates at the root.

Release 2.0 tried the copies again with local trees of their own for the
gated taps, whose leaves of at most 8 registers within 40 um each gave way to
one copy, with early taps and copies of their own for the registers that
launch a gate's enable, ``free_count`` behind its own queue gate among them
(run record r16, ``runs/r16_gate_copies.patch``). The best routed candidate
held every gate class within 0.6 ns (the worst -0.457 ns at ss), with the
spread of each tree, the crossings and the clock-pin slew within their
limits. It took 1,080 copies, which ended the trees at 4.017, 4.077 and
4.244 ns, over the 4.0 ns insertion limit, and raised the clock power by
about 10 mW, over the 95.0 mW limit. The trees keep the gates at the root.

Balance
-------

Before balancing, the mean arrivals at the taps are spread over 1.4 ns at the
slow corner in func. The spread comes from the distance of each tap from its
root mux (up to 3,134 um along x and y), from the depth of its local tree
(the histogram gates carry 1,024 flops), and from the later start of the
divided trees.

Each tap is measured by the mean arrival at its registers and macros, and the
early taps get delay in front of the tap cell: first ``clkdlybuf4s50_1``
cells, then ``clkbuf_4`` cells, each tap's pad delay learnt from its previous
round, and last a single ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``, whichever
comes nearest, in up to three rounds until no tap is short of the target by
more than 0.04 ns. With one such round, taps of release 2.0's placement stayed
up to 0.47 ns early and the bank tree spread 0.653 ns routed. A tap that a
delay cell would still feed directly gets a
``clkbuf_8`` between them before that last pad, because the delay cell's weak
output gave one tap cell a 0.40 ns input edge at typical and its registers
156 ps. No tap of release 1.2 needed it. Delay at the taps leaves the skew
of each local tree as built, and one target for all three
trees makes the divided trees land on the root's edges. Padded taps aim
0.2 ns short of the latest tap, because the wiring between pads, which the
placement estimate misses, added up to 0.3 ns after routing on a run without
that allowance. On the layout of release 1.2 the tap arrivals end at 4.029 ns
before balancing and span 3.615 to 3.985 ns after it, on the placement
estimate, and on that of release 2.0 they end at 3.879 ns and span 3.577 to
3.880 ns.

The tree cells are kept out of timing repair. Port budgets count from the
register nearest the mean arrival of their clock, which the SDC finds once
``::clock_tree_built`` is set.

Results
-------

Layout of release 2.0, parasitics extracted with the kit's maximum and
minimum rules, figures of ``make clock-report``. Insertion counts from the
``clk_core`` pin, midway between early and late arrival, SRAM clock pins
included. The skew within a tree is the same in both modes, since the modes
differ only at the root.

.. list-table:: Insertion delay and skew (ns)
   :header-rows: 1

   * - Tree
     - func ss min / mean / max
     - shift ss max
     - skew ss
     - func ff max
     - shift ff max
     - skew ff
   * - core
     - 3.483 / 3.625 / 3.834
     - 3.834
     - 0.351
     - 1.427
     - 1.427
     - 0.156
   * - bank
     - 3.501 / 3.763 / 3.981
     - 3.977
     - 0.481
     - 1.451
     - 1.510
     - 0.220
   * - stat
     - 3.567 / 3.639 / 3.811
     - 3.770
     - 0.244
     - 1.354
     - 1.400
     - 0.106
   * - hclk
     - 0.896 / 0.906 / 0.913
     - 0.913
     - 0.017
     - 0.349
     - 0.349
     - 0.005

Each crossing figure below is the capture register's insertion less the
launch register's, the largest in magnitude over the worst setup and hold
paths of every endpoint.

.. list-table:: Worst launch-to-capture clock skew on paths between trees (ns)
   :header-rows: 1

   * - Launch
     - Capture
     - Paths
     - func ss
     - shift ss
     - func ff
     - shift ff
   * - core
     - bank
     - 1,879
     - -0.317
     - -0.322
     - -0.192
     - -0.132
   * - core
     - stat
     - 32
     - 0.037
     - -0.017
     - -0.037
     - 0.015
   * - bank
     - core
     - 1,983
     - -0.363
     - -0.358
     - -0.119
     - -0.179
   * - bank
     - stat
     - 6,941
     - -0.304
     - -0.340
     - -0.117
     - -0.130
   * - stat
     - core
     - 2
     - -0.095
     - -0.054
     - -0.012
     - -0.059
   * - stat
     - bank
     - 46
     - 0.185
     - 0.221
     - 0.071
     - 0.084

The paths into the clock gate enables are measured the same way, with the
gate's clock pin as the capture point. The gates on the root stand ahead of
their registers by the gate stage and the local tree under it.

.. list-table:: Worst launch-to-gate clock skew on paths into gate enables (ns)
   :header-rows: 1

   * - Launch
     - Gates
     - Paths
     - func ss
     - shift ss
     - func ff
     - shift ff
   * - core
     - queue gates (core)
     - 44
     - -1.411
     - -1.406
     - -0.548
     - -0.544
   * - core
     - SRAM read gates (bank)
     - 12
     - -0.603
     - -0.608
     - -0.276
     - -0.217
   * - bank
     - SRAM gates (bank)
     - 933
     - -0.664
     - -0.664
     - -0.267
     - -0.267
   * - bank
     - statistics SRAM read gates (stat)
     - 17
     - -0.433
     - -0.469
     - -0.196
     - -0.209
   * - stat
     - histogram gates (stat)
     - 56
     - -1.294
     - -1.294
     - -0.504
     - -0.504

The limits are the specification's: 4.0 ns of insertion and 0.6 ns of skew,
within each clock and on every path among the three. Every tree meets the
4.0 ns limit in both modes at both corners, the latest at 3.981 ns (the bank
tree in func at ss), against 3.958 ns in release 1.4 and 3.935 ns in release
1.3. The largest skew within a tree is 0.481 ns, on the bank tree at the slow
corner, and the largest crossing skew is 0.363 ns, from bank to core in func
at the slow corner. The paths into the enables of the queue, histogram and
SRAM port gates exceed 0.6 ns at ss (see Clock gates), and are listed as
open. At ff every gate enable lies within 0.6 ns.

The SDC sets no clock-path slew limit. Every clock report prints its
corner's worst clock-pin slew on the rising edge, and the typical corner's
fails above the 130 ps that the release keeps. It reads 125.5 ps on this
layout, and sign-off, which allows 150 ps at the typical corner, reads
123.2 ps on its own parasitics. A spare flop hung on a leaf (see *Benguela-SGA
integration notes*, Metal-only fixes) adds its pin and wire to that leaf.
