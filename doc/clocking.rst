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
     - ``u_core_delay`` (``clkbuf_2`` from the tree stage), ``u_core_mux.u_mux2``
       (``mux2_4``, select tied)
     - ``clk_core``
     - ``clk_core``
     - 4,125 flops, 3,572 of them behind the four queue gates and their copies
   * - bank
     - root buffer ``croot_flops`` (``buf_8``), divider flop ``bank_q``
       (``dfrtp_2``), ``u_bank_mux.u_mux2``; ``u_bank_delay``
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
the trees. One ``buf_8`` (``croot_flops``) drives the other divider flop,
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
3.981 ns routed (4.073 ns on sign-off's parasitics). On release 2.1's
placement the latest bank tap ends at 3.506 ns and the latest statistics tap
at 3.756 ns, so the buffer again stands in front of the bank divider flop.

Root delays
~~~~~~~~~~~

The root cells set where each tree starts. The times below are from the pin
to the mux output on the rising edge, midway between early and late arrival,
on sign-off's parasitics (the root delay rows of ``make clock-report``). Each
includes about 0.1 ns at ss and 0.04 ns at ff between the pin and the root
cells, mostly the driving cell that the SDC sets on the pin.

.. list-table:: Root delays (ns)
   :header-rows: 1

   * - Tree
     - Release
     - func, ss
     - shift, ss
     - func, ff
     - shift, ff
   * - core (delay cell and mux)
     - 2.0
     - 1.065
     - 1.065
     - 0.369
     - 0.369
   * -
     - 2.1
     - 0.761
     - 0.761
     - 0.268
     - 0.268
   * - bank (root buffer, divider flop or delay cell, and mux)
     - 2.0
     - 1.596
     - 1.597
     - 0.532
     - 0.592
   * -
     - 2.1
     - 1.522
     - 1.541
     - 0.500
     - 0.573
   * - stat (divider flop or delay cell, and mux)
     - 2.0
     - 1.387
     - 1.366
     - 0.458
     - 0.509
   * -
     - 2.1
     - 1.410
     - 1.414
     - 0.466
     - 0.527

At the slow corner the divider flop's clock-to-output takes 0.78 to 0.84 ns
and the ``mux2_4`` 0.46 to 0.51 ns of a divided root. Each root cell was
weighed by its measured delay at ss before layout, on the cells' Liberty
with the loads of the layout:

.. list-table:: Root cells weighed at ss
   :header-rows: 1

   * - Lever
     - Measured
     - Taken
   * - divider flop without an asynchronous reset (``dfxtp_1`` against
       ``dfrtp_1``, equal load)
     - clock-to-output 0.767 against 0.760 ns
     - no
   * - NAND-NAND bypass (``nand2_4``, ``nand2_8``) against ``mux2_4``, flop
       included
     - 1.157 against 1.180 ns, since the NAND input loads the flop more
     - no
   * - root buffer ``buf_8`` against ``clkbuf_8`` with its four loads
     - 0.05 ns faster
     - yes
   * - bank divider flop ``dfrtp_2`` and each divider flop abutting its mux
     - with the buffer, the bank root 0.07 ns earlier at ss on the layout
     - yes (``dfrtp_2`` on the bank flop only)
   * - core delay cell ``clkbuf_2`` in place of ``clkdlybuf4s25_1``
     - core root 0.30 ns earlier; latest core tap 3.706 to 3.352 ns on the
       estimate
     - yes

A gated divider, a clock gate on ``clk_core`` passing every second pulse,
would take the flop out of the divided roots, but halves the divided
clocks' high time, while the SRAM macros give read data after the falling
edge. It was not taken.

The roots gave the bank tree 0.07 ns. The larger gains came from the trunks
(see Construction): split nodes, Z-shaped runs through the macro-row gaps,
the route offsets of the balance and the trunks routed first. The core tree
no longer waits for the divider, and the balance pads its taps to the common
target instead.

In shift the divided trees start at their bypass delay cells instead. The
tree stage replaces these cells, which synthesis leaves as
``clkdlybuf4s25_1`` (0.50 and 0.52 ns in place), by ``clkdlybuf4s50_1``, the
delay cell nearest the divider. At the slow corner shift starts the bank tree
0.019 ns and the statistics tree 0.004 ns after func on release 2.1. With a
``dfrtp_2`` the statistics flop would have started func 0.055 ns earlier
than shift, so it keeps the ``dfrtp_1`` that synthesis gives. At the fast
corner, where the delay cell is the slower, shift starts the divided trees
0.06 to 0.07 ns after func (release 2.0: 0.05 to 0.06 ns). The 0.05 ns rule
is held at ss, where insertion is judged, and the spread of ``clk_core`` over
all three trees in shift is held to the skew limit at both corners.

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
split in four, twice in two along the longer side, until a node reaches six
taps or fewer. Below the root each node gives every branch a ``clkinv_16`` of
its own, side by side at the middle of the group, driven from the node's
input net. One inverter had driven all the branches: at the slow corner a
``clkinv_16`` takes about 1 ns for each pF, and a node of four branches on
release 2.0's bank tree carried 0.43 pF (0.50 ns). Split, each branch carries
about a quarter of that, and the stage before gains three inputs of about
0.04 pF. On the placement estimate the split took the latest bank tap from
3.800 to 3.594 ns. The large clock gates hang on the root inverter, so that
their local trees start early. Every trunk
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

A branch runs along an L from its node to the next node or tap. Where both
L shapes would cross a macro row, it runs along a Z through the nearest gap
of the row, and where that gap lies outside the span of the two ends, a
repeater stands at the Z's first corner, so that no net of the branch can
take the row straight. The placement estimate then sees the wire that the
router lays. Without this, a node above the middle macro row fed a tap below
it 700 um away, and the routed net went round through a gap in 2,457 um.

The route stage routes the trunk nets first and alone, from the root muxes
through the repeaters and nodes to the pads and taps, fixes their cells and
holds their wiring while the other nets are routed, as it holds the spare
tie nets (see flow/route.tcl). Routed among the other nets, trunks that pass
the macro rows through the gaps beside the ``clk_core`` pin went round the
congestion there: a queue gate's branch of 1,577 um was routed in 2,706 um
and its tap ended 0.6 ns late, and the core tree's skew reached 0.64 to
0.72 ns on four routed candidates. The trunks are routed with the default
wiring rule. On release 2.0's extracted layout the wire's own delay on trunk
segments of 700 to 1,600 um is 0.01 to 0.04 ns, while the inverter that
drives the segment takes 0.22 to 0.38 ns at the slow corner. A rule of twice
the width and spacing on the trunk nets was tried on four candidates (run
record r17). Global routing of the two that were read ended with 16,309 and
16,521 tracks of overflow, against 13,958 with the trunks routed first under
the default rule, and the core tree's skew stayed over 0.6 ns on all four
(0.641 ns routed at best), which routing the trunks first brought under it.

Local trees. The tree builder builds the tree under each tap net, with a skew
bound of 0.1 ns, up to 40 sinks under each leaf buffer, and only the strong
inverters (``clkinv_16``, ``clkinv_8``, ``inv_16`` and ``inv_12``), as the
tree builder's options in the make include give. The local trees are zero to
four levels deep. Release 2.2 takes the buffers out of that list. On its
first layout the builder gave the burst histogram's 1,024 bins, which stood
in a strip of 264 by 691 um, 39 ``clkbuf_16`` leaves of 26 bins: 1.298 ns
from the gate to the latest bin against 1.117 ns for the run histogram's
inverter tree over as many bins, and the statistics tree ended at 4.004 ns
on sign-off's parasitics. With inverters alone the latest tap before
balancing fell from 3.696 to 3.593 ns and the routed tree ended at 3.852 ns
(run record r20). With the builder's full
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

Release 2.1 routed the same copies twice on its new roots, judged on
sign-off's parasitics with the gate-enable row taken out of the pending
list (run record r17). On the first roots and trunks (1,060 copies) every
gate class came within 0.6 ns (worst -0.492 ns at ss), but the trees ended
at 4.162, 4.003 and 4.055 ns and the core tree spread 0.803 ns. With the
trunks routed first and the route offsets of the balance, the classes stayed
within 0.6 ns (worst -0.502 ns), the core tree within 3.847 ns, but the bank
and statistics trees ended at 4.057 and 4.093 ns, 4.170 ns in shift, where
``clk_core`` spread 0.812 ns over the three trees. The copies' own trunk taps
(the statistics tap of the histogram bins at 4.008 ns before balancing, on
the estimate) set the balance target 0.25 ns above that of the release. Both
missed before the clock power was read, and the trees keep the gates at the
root.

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
that allowance. Each tap's arrival in the balance is its placement estimate
plus a route offset of its own: before the first pad, the clock nets alone
are routed globally, and the offset is the difference between the tap's
arrival on those routes and on the placement estimate (-0.22 to -0.07 ns on
release 2.1's placement). A tap whose trunk must go round a macro row is then
not padded for a delay that routing adds anyway. On the layout of release 1.2 the tap arrivals end at 4.029 ns
before balancing and span 3.615 to 3.985 ns after it, on the placement
estimate, and on that of release 2.0 they end at 3.879 ns and span 3.577 to
3.880 ns.

The tree cells are kept out of timing repair. Port budgets count from the
register nearest the mean arrival of their clock, which the SDC finds once
``::clock_tree_built`` is set.

Results
-------

Layout of release 2.1, parasitics extracted as sign-off extracts them, with
the kit's maximum and minimum rules, figures of ``make clock-report``.
Insertion counts from the ``clk_core`` pin, midway between early and late
arrival, SRAM clock pins included. The skew within a tree is the same in
both modes, since the modes differ only at the root. In shift all three trees
carry ``clk_core``, and its skew is the spread over all of them.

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
     - 3.332 / 3.443 / 3.689
     - 3.689
     - 0.357
     - 1.431
     - 1.431
     - 0.184
   * - bank
     - 3.334 / 3.588 / 3.694
     - 3.713
     - 0.360
     - 1.361
     - 1.433
     - 0.191
   * - stat
     - 3.450 / 3.676 / 3.796
     - 3.800
     - 0.346
     - 1.371
     - 1.431
     - 0.146
   * - all three in shift
     - 
     - 3.800
     - 0.468
     - 
     - 1.433
     - 0.191
   * - hclk
     - 0.956 / 0.965 / 0.977
     - 0.977
     - 0.021
     - 0.380
     - 0.380
     - 0.006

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
     - 0.299
     - 0.318
     - -0.162
     - 0.155
   * - core
     - stat
     - 32
     - -0.053
     - -0.049
     - -0.070
     - -0.010
   * - bank
     - core
     - 1,983
     - -0.298
     - -0.317
     - 0.119
     - -0.166
   * - bank
     - stat
     - 6,941
     - -0.209
     - -0.225
     - -0.107
     - -0.119
   * - stat
     - core
     - 2
     - 0.045
     - 0.041
     - 0.041
     - -0.020
   * - stat
     - bank
     - 46
     - 0.157
     - 0.172
     - 0.079
     - 0.091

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
     - -1.226
     - -1.226
     - -0.489
     - -0.489
   * - core
     - SRAM read gates (bank)
     - 12
     - -0.475
     - -0.455
     - -0.252
     - -0.180
   * - bank
     - SRAM gates (bank)
     - 933
     - -0.591
     - -0.591
     - -0.238
     - -0.238
   * - bank
     - statistics SRAM read gates (stat)
     - 17
     - -0.474
     - -0.490
     - -0.198
     - -0.210
   * - stat
     - histogram gates (stat)
     - 56
     - -1.045
     - -1.045
     - -0.436
     - -0.436

The limits are the specification's: 4.0 ns of insertion and 0.6 ns of skew,
within each clock and on every path among the three. Every tree meets the
4.0 ns limit in both modes at both corners on sign-off's parasitics, the
latest at 3.800 ns (the statistics tree in shift at ss), which leaves 0.200
ns for a later fix's flop and the 3.90 ns aim reached with 0.100 ns to
spare. Release 2.0 read 4.073 ns there, over the limit, on the bank tree. The
largest skew within a tree is 0.360 ns, over all three trees in shift 0.468
ns, and the largest crossing skew 0.318 ns, from core to bank in shift at the
slow corner. The paths into the enables of the queue and histogram gates
exceed 0.6 ns at ss (see Clock gates), and are listed as open. The SRAM port
gate classes are within 0.6 ns, the worst at -0.591 ns. At ff every gate
enable lies within 0.6 ns.

The SDC sets no clock-path slew limit. Every clock report prints its
corner's worst clock-pin slew on the rising edge, and the typical corner's
fails above the 130 ps that the release keeps. It reads 121.6 ps on this
layout. A spare flop hung on a leaf (see *Benguela-SGA integration notes*,
Metal-only fixes) adds its pin and wire to that leaf.

The place-and-route tool's own extraction gives the same layout earlier
arrivals, and *Benguela-SGA integration notes* sets the two side by side,
tree by tree. On release 2.0 the difference at the latest pin was 0.04 to
0.10 ns at ss: the clock nets carry about 6% more resistance in sign-off's
extraction at the same capacitance.
