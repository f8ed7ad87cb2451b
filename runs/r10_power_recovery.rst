r10: power and area recovery on the release 1.1 outline
=========================================================

Release 1.1 spent 151.5 mW on the locked func workload (run record r09). Of
that, 54.0 mW is sign-off's fixed estimate for the fourteen macros, which no
design change moves, so the 10% target (at most 136.4 mW) had to come out of
the other 97.5 mW. The workload window covers the whole bench run, and in
most of it the block is idle: the reset sweeps take the first 20.5 us and the
host reads the counters for the last 44 us, while descriptors arrive only in
the 20 us between. Lane valid is high in 24% of the run, a head macro's read
select in 24%. Yet every register and every macro port was clocked in every
cycle, and the ingress push words changed in every cycle with whatever the
lanes carried. These runs took the changes below in turn on the RTL of
release 1.1 and the outline of run record r07. All layouts are built by the
flow at 4 threads, and every figure is measured on the layout it names.

Changes and what they aimed at
------------------------------

Wire and placement figures are half-perimeters of the nets between the units
through their repeaters, on the final layouts, from ``scripts/unit_wires.tcl``
and ``scripts/unit_wires.py``; power and area by unit are from
``scripts/power_baseline.py`` on the clean-checkout build of each release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Finding
     - Change, or reason for none
     - Figure of r09 aimed at
     - Result
   * - a
     - Clock gates (``sga_clock_gate``, test enable on ``scan_en``) on the
       queue entries, opened by a push to the bank or any queued entry, both
       from core registers. The histogram gates stay. The engine pipeline
       gate was built and removed (trial G1 below), and the burst FIFO words,
       drain registers, statistics slot registers and push copies keep plain
       enables (*Benguela-SGA clocking*, Clock gates).
     - queues 26.1 mW, clock trees 15.0 mW, sequential 26.5 mW
     - queues 6.6 mW, clock trees 11.1 mW, sequential 13.6 mW
   * - b
     - No guide was needed. The per-bank push copies and the gated ports
       moved the statistics logic west, beside its macros at the west end
       of the middle row; a density cap keeps the west zone free for ingress.
       The AHB-Lite slave stays under its pins.
     - statistics macro 0 data input 1,004 um mean, 1,242 um max
     - 150 um mean, 845 um max; all statistics-to-macro nets 110 mm to 67 mm
   * - c
     - One copy of the push words per bank, loaded only for that bank,
       stands beside its queue; queue 3 now sits in the north band beside
       engine 3.
     - push words 9.4 mW, 313 mm; queue 3 to engine 3 593 um mean
     - push copies to their queues 194 to 258 um mean (2,336 um before for
       queue 1); queue 3 to engine 3 201 um mean
   * - d
     - Repair stays as the flow builds it; with the quieter nets and a lower
       placement density it fell by itself. No down-sizing stage was added,
       because setup ended 0.18 ns above release 1.1 with no sizing
       down, and time went to the clock and routing misses below.
     - repair buffers 83,444 um2 and 21.2 mW
     - 79,141 um2 and 7.4 mW
   * - e
     - Leaf clusters of 40 sinks and no region tap under 40 pins, so the tap
       with 25 spread registers no longer drives them directly.
     - insertion 3.873 ns, clock pin slew 144.8 ps, setup +0.294 ns
     - clock-pin slew 118.2 ps and setup +0.474 ns kept their margins;
       insertion (3.933 ns) did not. Hold, not among these, fell from
       +0.146 to +0.125 ns.
   * - f
     - Each macro port is clocked only in cycles with an access, and list
       words that stay zero are not written.
     - macros' Liberty power 25.97 mW
     - 4.49 mW
   * - g
     - Placement density target 0.80 (from 0.90) with a 75% cap over the west
       zone, and 500 global routing rounds.
     - overflow 10,688 tracks
     - 5,969 tracks

Trials
------

G1, a gate on each engine's pipeline. With one gate at the centre of an
engine's 560 registers the local tree under it was six levels and 1.6 ns
deep, and copies of the gate per region still left the latest bank tap at
4.64 ns at the tree stage (4.25 ns with six taps to a trunk node), against
3.93 ns with the engine registers on the plain bank tree. The engines run at
50 MHz, so the gate was worth about 4 mW, and it was taken out.

G2, the mutant run. With the gates in, the mutant run's unmutated pass failed
(counter reads of 0 where 0x00400017 was expected). The mutated copy of the
RTL writes the clock generator's blocking divider as ordinary registers, so
the divided clocks rise a step after the core registers, and the gate
latches then open on values from before that step. ``[[mutants.keep]]`` now
names ``sga_clock_gen``, which is simulated as written. The gate-level runs,
which carry the root mux delays of ``[sim]``, passed throughout.

P1 to P9, placement. The gated netlist placed differently from release 1.1:
the statistics logic moved into the west zone beside its macros and took it
to 78.4% and 79.6% (limit 78%). The route-stage overflow also moved with
small changes of the netlist (7,584 and 13,266 tracks for two RTL revisions
at the 0.90 density target). A density cap over the west zone
(``create_blockage -max_density``) held the zone at 45% to 68% for caps of
55% to 85%. The density target was then read at the tree stage, where the
overflow is nearest to the route stage's:

.. list-table::
   :header-rows: 1

   * - Density target, west cap
     - West zone at placement
     - Region check
     - Overflow at the tree stage (50 rounds)
   * - 0.72, 75%
     - 60.2%
     - pass
     - 13,353
   * - 0.74, 75%
     - 60.5%
     - fail (south east end 78.7%, a scan enable net over 64 loads)
     - 7,929
   * - 0.76, 75%
     - 60.9%
     - fail (north east end 78.1%)
     - 4,153
   * - 0.78, 75%
     - 60.8%
     - fail (north east end 78.9%)
     - 11,614
   * - 0.80, 75%
     - 60.3%
     - pass
     - 6,582

The figures do not follow the target in order, so the global router was
read next. Its default of 50 rounds ends early once two rounds gain little;
on the layout of the final clock settings it left 10,800 tracks, 200 rounds
left 9,987, and 500 or 1,000 rounds left 5,969, in 31 s.

C1 to C9, clock tree. On the 0.80 placement the first signed layout failed
sign-off's clock slew at typical (181.8 ps on a tap of 25 spread registers
driven with no local tree, 161 ps under leaf buffers of a queue gate, against
150 ps). A ``clkbuf_16`` or ``clkinv_16`` root for the local trees cured the
slew but put the latest tap at 4.14 to 4.26 ns; leaf clusters of 40 and no
region under 40 pins cured it at 3.985 ns (placement estimate of the worst
clock pin 0.115 ns). That layout then ended the statistics tree at 4.049 ns
after routing, because the histogram gates were copied per region and one
copy stood three repeaters from the root. A ``clkbuf_16`` root buffer left
it at 4.051 ns; keeping each histogram gate whole at the centre of its bins,
as in release 1.1, gave 3.937 ns.

Also fixed on the way: pad names built from instance names kept their
escaped brackets, which the parasitics writer turned into an unreadable
SPEF; a statistics macro address pin kept an antenna ratio of 6,109 against
4,521 after two diodes, so the ECO stage now puts a buffer beside such a pin;
and the scan chain check took an SRAM's read data for a synchronizer's input
because it looked for the clock on a pin that SRAMs do not have.

Result
------

The layout of commit ``f9cd95f`` passed sign-off from a clean checkout (run
record r11). Its figures beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r08, r09)
     - Release 1.2 (r11)
   * - Power, func workload at tt
     - 151.5 mW
     - 93.1 mW (target at most 136.4 mW)
   * - Queues, four together
     - 26.1 mW
     - 6.6 mW
   * - Repair buffers
     - 21.2 mW
     - 7.4 mW
   * - Clock trees
     - 15.0 mW
     - 11.1 mW
   * - Macros, Liberty clock-pin power
     - 26.0 mW
     - 4.5 mW
   * - Engines, four together (macros apart)
     - 5.1 mW
     - 5.2 mW
   * - Ingress
     - 2.4 mW
     - 2.5 mW
   * - Cell area (sign-off)
     - 698,321 um2
     - 694,207 um2
   * - Repair buffers, area
     - 83,444 um2
     - 79,141 um2
   * - Routed wire
     - 4.319 m
     - 4.169 m
   * - Global route overflow
     - 10,688 tracks
     - 5,969 tracks
   * - Setup, hold (sign-off)
     - +0.294 ns, +0.146 ns
     - +0.474 ns, +0.125 ns
   * - Insertion, worst tree at ss
     - 3.873 ns
     - 3.933 ns
   * - Clock-pin slew at typical
     - 144.8 ps
     - 118.2 ps

The placement and the global route of the release layout at the tree stage
(``make stage-pictures``; the router's own 500 rounds):

.. image:: pictures/r10_release_1_2_place.png

.. image:: pictures/r10_release_1_2_congestion.png

Gate enables. Gates hung on the root stand ahead of their registers by the
gate stage and a local tree of two to four levels, so the paths into their
enables have a launch-to-gate skew of -1.277 ns (histogram gates) and
-1.099 ns (queue gates) at ss (design review P1).
These are clock gating checks, with setup slack in every mode and corner and
the early gate clock on the safe side for hold. The SRAM port gates have no
tree under them and stay within 0.6 ns. The miss is listed in
``signoff/pending``.

Not run or not met: the power figures rest on the SRAMs' Liberty clock power
and the fixed per-macro estimate, at tt only. No down-sizing stage was
written for finding d. The insertion margin of release 1.1 (3.873 ns) was not
kept. Four mutants survive, among them one that only loads the push copy of
a bank that does not receive (a power change that no port shows); the
testbench is locked for this release, so no test was added.
