r12: skew into the clock gate enables
=====================================

The specification's skew limit of 0.6 ns holds between launch and capture on
every path, and a path into a clock gate's enable is captured at the gate's
clock pin. On the layout of release 1.2 the queue and histogram gates hang on
the root inverter with a local tree of three or four levels below them, so
their clock pins lead their registers by the gate stage (0.44 ns at ss) and
the tree (about 0.7 ns). The clock report read -1.099 ns (ingress push valid
into a queue gate) and -1.277 ns (a statistics register into a run histogram
gate) at ss. The SRAM port gates drive one clock pin each and read -0.576 ns.

Release 1.2 had already tried gates small enough to need no local tree as
taps of the trunk, which multiplied the taps and took the latest tap to
4.6 ns (run record r10). These runs tried the other way: the gate moves down
to the leaves of its registers' taps, so that the number of taps stays as it
is. Each ran the tree stage of the current flow at 4 threads on the placed
database of release 1.2 (commit ``f9cd95f``) and was judged by the clock
report's measures on the placement estimate, func mode at ss. On release 1.2
the routed layout read 0.10 to 0.16 ns more insertion than this estimate and
0.04 ns more gate-enable skew.

Trials
------

Leaf copies (L1). A gate with more than 40 registers no longer drives a local
tree. Its registers form taps of their own, one for each region, and after
the tree builder has built their local trees each leaf inverter is taken out
and replaced by copies of the gate (``sdlclkp_4``, the gate's enable and test
enable nets), each driving up to 12 of the leaf's registers at their centre.
A copy must take the true clock, so where the local tree ends in inverter
leaves the tap cell changes kind. A copy driving a whole leaf of about 30
registers would reach 0.29 ns of clock slew at typical, over the 130 ps that
the release keeps, and a copy in front of a leaf inverter would take the
inverted clock and capture its enable at the falling edge.

L2 hangs every gated tap on the root inverter, L3 lets a copy drive at most 8
registers, and L4 adds taps of their own for the registers that launch the
gates' enables (ingress push valid, the core reset synchronizer, the
statistics slot and handshake registers), balanced 0.2 ns early, with each
gated tap's polarity chosen when the trunk is built. The scripts of L4 are
kept as ``runs/r12_leaf_gate_copies.patch``, the difference from commit
``1377ffb`` written by ``git diff``, run with ``CTS_ROOT_GATE_SINKS=1``.

.. list-table:: Tree stage, placement estimate, func at ss (ns)
   :header-rows: 1

   * - Run
     - Gate copies
     - Insertion, core, bank, statistics
     - Skew within statistics
     - Gate-enable skew, queue, SRAM, histogram
   * - release 1.2
     - 7
     - 3.681, 3.788, 3.770
     - 0.330
     - -1.060, -0.540, -1.125
   * - L1
     - 563
     - 3.847, 3.862, 3.989
     - 0.300
     - -0.631, -0.629, -0.460
   * - L2
     - 563
     - 3.848, 3.863, 3.989
     - 0.300
     - -0.718, -0.633, -0.461
   * - L3
     - 784
     - 3.851, 3.882, 4.008
     - 0.319
     - -0.672, -0.632, -0.401
   * - L4
     - 559
     - 3.810, 3.772, 3.915
     - 0.528
     - -0.638, -0.593, -0.532

The paths in L4 that still exceed 0.6 ns start at a queue register behind
the queue gate (``free_count``, which decides whether the queue is empty) and
end at another copy of the same gate. Such a register sits one gate stage
behind its own copy, so the useful skew of the enable taps cannot reach it.
The gate stage itself was measured on the clock path of a burst histogram
register in L4:

.. code-block:: text

   u_stats.u_burst_histogram.u_bin_gate.u_icg_87/CLK    arrival 3.612  slew 0.153
   u_stats.u_burst_histogram.count[500]$_DFF_PP0_/CLK   arrival 4.090  slew 0.217

Cause and result
----------------

An ``sdlclkp_4``, the strongest gate of the kit, takes 0.46 to 0.48 ns at ss
to drive 11 or 12 registers, so a gate at the leaves still leads its
registers by most of the 0.6 ns before any spread of the tree is counted. The
taps of a tree spread by 0.3 to 0.5 ns, so the launch of an enable lands
within 0.6 ns of the gate only where its register is set early on purpose,
and a register behind the gate cannot be. The copies also cost about
11,000 um2 of cells where the bands already overflow, and the histogram
taps, which decide the latest arrival, ended later than release 1.2's
(3.915 ns on the estimate, about 4.07 ns routed by release 1.2's offset, over
the 4.0 ns limit). None of the trials was taken further. The layout keeps
release 1.2's trees, and ``clock_gate_enable_skew`` stays in
``signoff/pending`` with release 1.2's figure.

Not run: a routed layout of any trial, and a faster trunk, which would have
to find the 0.2 ns that the histogram taps lost. The trunk already repeats
with ``clkinv_16`` inverters, and the three roots start at about 1.73 ns at
ss behind the divider flop's clock-to-output of 0.78 ns and the bypass mux,
which the specification's clock plan fixes.
