r17: release 2.1, the clock trees on sign-off's parasitics
==========================================================

Release 2.1 judges the clock trees on the parasitics that sign-off times
with, and changes the roots and trunks so that every tree meets the 4.0 ns
insertion limit there. The RTL is release 2.0's. The layout is that of
commit ``1939e85``. The root and trunk design and the gate copies were
reviewed before the release layout (*Benguela-SGA design review*, release
2.1, P1 to P5 and W1 to W12).

Sign-off's parasitics
---------------------

``make parasitics`` extracts the final DEF with OpenROAD, the platform LEFs,
the kit's OpenRCX rules of each corner (maximum at ss, nominal at tt,
minimum at ff) and the technology LEF's cut resistances. On release 2.0's
DEF its three SPEF files equal those of sign-off's ``parasitics`` step line
for line below the header. The clock reports, the standalone SDC, the
Liberty views and their check, the spare clock reports and the hand-off
SPEF read them. In shift the clock report also holds the spread of
``clk_core`` over the sinks of all three trees to 0.6 ns.

On release 2.0's layout the clock report fails, as it must:

.. code-block:: text

   core   clk_core     4125    3.476    3.643    3.916    0.440
   bank   clk_bank     2919    3.514    3.807    4.073    0.558
   FAIL tree bank: insertion 4.073 ns over 4.000
   stat   clk_stat     2261    3.574    3.665    3.852    0.278
   all    clk_core     9305    3.476    3.695    4.073    0.597   over trees bank,core,stat  (shift)

The place-and-route tool's extraction gave 3.834, 3.981 and 3.811 ns and
0.494 ns over the three trees in shift. Over the nets that both annotate,
sign-off's extraction holds 5% less capacitance and 5.5% more resistance,
and on the 331 clock tree nets the same capacitance (0.3% more) and 6.4%
more resistance. The miss stood in ``signoff/pending`` (commit ``a23e42e``)
until the new roots landed (commit ``05a7068``).

Offsets from the tree stage
---------------------------

The latest clock pin of release 2.0 on the placement estimate of the tree
stage (``make clock-estimate``) and routed:

.. list-table:: Routing offsets of release 2.0 (ns, func, ss)
   :header-rows: 1

   * - Tree
     - Tree-stage estimate
     - Routed, flow's extraction
     - Routed, sign-off's extraction
   * - core
     - 3.565
     - 3.834 (+0.269)
     - 3.916 (+0.351)
   * - bank
     - 3.583
     - 3.981 (+0.398)
     - 4.073 (+0.490)
   * - stat
     - 3.614
     - 3.811 (+0.197)
     - 3.852 (+0.238)

On the bank tree's latest path the trunk stages below the root took the
offset: the estimate and the routed layout agree up to the root mux, and
part by part the gap grows through the repeaters and nodes to 0.47 ns at the
tap. The routed trunk wires there are as long as their half perimeters, so
the offset comes mostly from the extraction's resistance and the loaded
inverters' slower edges, not from detours. Elsewhere, trunks that cross a macro row went round it:
on release 2.0 two core trunk nets were routed at 2.0 and 2.2 times their
half perimeter.

Roots and trunks
----------------

The root cells were weighed by their measured delays before layout (see
*Benguela-SGA clocking*, Root delays). A divider flop without an
asynchronous reset was 0.007 ns slower than the one with it, and a NAND-NAND
bypass 0.023 ns faster than the ``mux2_4``; neither was taken. The root buffer ``buf_8``, the bank divider flop ``dfrtp_2``
beside its mux and a ``clkbuf_2`` core delay cell were taken. The trunks then
changed in steps, each judged routed on sign-off's parasitics:

.. list-table:: Routed candidates (func, ss, sign-off's parasitics; setup on the flow's parasitics)
   :header-rows: 1

   * - Candidate
     - Change
     - Core max / skew
     - Bank max
     - Stat max
     - Setup
   * - C
     - root cells, split trunk nodes, trunks at twice the width and spacing
     - 3.981 / 0.694
     - 3.615
     - 3.727
     - +0.104
   * - D
     - C and the ``clkbuf_2`` core delay cell
     - 3.983 / 0.716
     - 3.580
     - 3.706
     - +0.132
   * - F
     - D and Z-shaped runs through the macro-row gaps
     - 3.941 / 0.641
     - 3.656
     - 3.721
     - -0.784
   * - H2
     - F and setup repaired to 0.3 ns on the global routes
     - 3.984 / 0.672
     - 3.596
     - 3.901
     - +0.288
   * - K
     - F without the wide trunks, the route offsets in the balance, the
       trunks routed first and held, setup margin 0.3 ns
     - 3.694 / 0.379
     - 3.676
     - 3.756
     - +0.228
   * - K2
     - K, and the statistics divider flop back to ``dfrtp_1``
     - 3.693 / 0.366
     - 3.687
     - 3.792
     - +0.353
   * - release
     - K2, hold repaired to 0.2 ns in the ECO stage, and the technology LEF
       with a minimum hole area on met3 and met4 (setup by sign-off)
     - 3.689 / 0.357
     - 3.694
     - 3.796
     - +0.466

The split nodes took the latest bank tap from 3.800 to 3.594 ns on the
estimate and the routed bank tree from 4.073 to 3.58 to 3.66 ns. The core
tree then ended late on C, D, F and H2, by 0.64 to 0.72 ns of skew, each time
at a tap whose trunk had been routed round the congestion of the gaps beside
the ``clk_core`` pin: a node above the middle macro row fed a tap below it
700 um away in 2,457 um of wire (C), and a queue gate's branch of 1,577 um
was routed in 2,706 um (F), with three pads that the estimate had given the
tap. The Z-shaped runs alone did not cure it. K routes the trunk nets first
and alone, holds them while the other nets are routed, and balances the taps
with their route offsets from a global route of the clock nets alone (-0.22
to -0.09 ns). The core tree came back within 0.38 ns.

On K the statistics tree started 0.055 ns later in shift than in func at ss,
over the 0.05 ns that the bypass delay cell is chosen for, since the
``dfrtp_2`` had made func faster. K2 keeps the statistics flop's ``dfrtp_1``:
shift starts the statistics tree 0.004 ns after func, the bank tree 0.019
ns.

Sign-off's timing of K read setup +0.304 ns and hold +0.047 ns at ff, under
the +0.125 ns that the releases keep. The worst hold path ran from a queue
register behind its gate, clocked early, to the scan input of an ingress
register 0.31 ns later on the core tree, and the ECO stage had read it at
+0.127 ns on the flow's parasitics. The ECO stage now repairs hold to
0.2 ns, and on K2's tree sign-off read setup +0.419 ns and hold +0.209 ns.

Steps that failed on the way: F repaired setup to no margin on the global
routes, and a descriptor input path left the route stage at -0.27 ns and
ended at -0.78 ns after the ECO rounds, which only resize; the route stage
now repairs to 0.3 ns. H1 (F's tree without the wide trunks) stopped at the
end of the route stage with one wiring loop. J, the first run with the
trunks held, stopped there with 22 opens: the antenna repair on the global
routes had hung loads on the held trunk nets, which their held wiring did
not reach. The trunks are now dont-touch during that repair, which is
checked to leave their pins as they were, and they are spliced back before
the antenna repair by sign-off's rules.

The first clean-checkout sign-off of these trees (commit ``0a9e88c``)
failed one DRC item: ``m3.7 : min. m3 holes area : 0.2um²`` at (1276.20,
602.11). The router had closed a met3 ring of one net (``_016888_``) round a
hole of 0.145 um2. The kit's technology LEF gives met3 and met4 no minimum
hole area, while met1 and met2 have one (0.14 um2). Read with a copy that
adds 0.2 um2 on met3 and met4, the router's own check reported the hole as
``Min Hole`` on that net. The layout now reads that copy from the floorplan
on (commit ``1939e85``), and the release was built again from a clean
checkout.

Gate copies
-----------

The copies of run record r16 (``runs/r16_gate_copies.patch``, R5) were
routed on the new roots twice, each judged with its own copy of
``signoff/pending`` without the ``clock_gate_enable_skew`` row:

.. list-table:: Gate copies on the new roots (func, ss, sign-off's parasitics)
   :header-rows: 1

   * - Run
     - Copies
     - Worst gate class
     - Core / bank / stat max
     - Spread in shift
     - Setup
   * - G (on F)
     - 1,060
     - -0.492
     - 4.162 / 4.003 / 4.055
     - 0.803
     - -1.666
   * - G2 (on K)
     - 1,060
     - -0.502
     - 3.847 / 4.057 / 4.093
     - 0.812
     - +0.351

Every gate class met 0.6 ns in both, and both missed the insertion limit
and the spread. The copies' own taps set the balance target: the tap of the
histogram bins reached 4.008 ns before balancing on G2's estimate, against
3.756 ns for the latest tap of the release's tree. G2 followed G's worst paths (the
core tree's detoured trunks) with the release's trunk changes. No third
variant was routed, since the copies' taps, not the trunks, set the target.
The clock power was not read, because both missed before it. The gates stay
at the root, and ``clock_gate_enable_skew`` stays in ``signoff/pending``
with release 2.1's figures: -1.226 ns (queue gates) and -1.045 ns (histogram
gates) at ss; the SRAM port gate classes are within 0.6 ns on the release
layout (worst -0.591 ns).

Mutants of the second draw
--------------------------

Each survivor of release 2.0's ``--seed 2`` draw got a test or a proof, shown
on release 2.0's RTL (patches ``tests/cases/seed2_mutant_NN.patch``):

.. list-table:: Survivors of the second draw
   :header-rows: 1

   * - Survivor
     - Answer
     - Evidence on the mutant
   * - 9, statistics reset synchronizer's first stage stuck at 1
     - the bench's ready check counts the earliest core edge after ``rst_n``
       at which ready may rise (``+test=resets,reset_release``)
     - ``ready high at core edge 2053 after rst_n rose, loaded before edge
       2056``, in all 12 runs
   * - 20, a queue's newest-entry term
     - ``+test=coalesce,queue_newest``: a fold into the entry that a
       descriptor opens, at every entry of both lanes
     - ``entry opened by lane 0 after 9 fillers, bank 2: read of 0x3018
       returned 0x00000001, expected 0x00000000``
   * - 10, the engines' sweep-done term
     - ``make seed2-proofs``: the head sweeps always end before the counter
       sweep that gates ready (whole block, both modes)
     - a 64-cycle counter sweep fails the same check at step 527
   * - 22, a queue's entry count without reset
     - ``make seed2-proofs``: equal at the queue's ports (the count is loaded
       when the entry is created)
     - proved in two parts (26 s and 80 s)
   * - 28, the slave's idle term in its request load
     - ``make seed2-proofs``: equal at the slave's ports under AHB-Lite's
       ready rule
     - the comparison without that rule fails at step 12
   * - 30, the slave's clear term
     - ``make seed2-proofs``: equal at the slave's ports and the statistics
       unit's decode
     - a slave that stops clearing flow words fails at step 12
   * - 26, the capture of ``available_sync`` inverted
     - none: it raises a request one ``hclk`` cycle late, and the access
       time is not specified to the cycle (7 to 12 stall cycles on the RTL,
       8 to 12 on the mutant over 400 reads)
     - its comparison fails at step 12, visible only as timing

On release 2.1's RTL (release 2.0's) with the final bench (commit
``de1e44d``) the three draws of sign-off's ``mutants`` check, run as new
ones:

.. list-table:: Mutant draws
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - default
     - 30 of 30 (1 proved equivalent)
     - 17 of 20
     - 91, 107, 109 (control; ``make mutant-proofs``)
   * - ``--seed 2``
     - 25 of 30, under the bar of 26
     - 20 of 20
     - 10, 22, 26, 28, 30
   * - ``--seed 3``
     - 27 of 30
     - 16 of 20
     - 4, 22, 25; control 95, 97, 105, 106

The second draw stays under its bar: four of its survivors are proved
invisible at the ports, and survivor 26 only lengthens an access within
what the interface allows. The survivors of the third draw were not
answered in this release and are listed.

The mode-change test (``+test=mode_change``, in the second resets run)
raises and lowers ``test_mode`` while ``rst_n`` and ``scan_en`` are low, at
several phases of ``clk_core``, with resets of 40 to 130 ns, and then checks
that ready rises the same time after every release, the case ``coalesce_a``
against the model and every register. It failed on a copy of the RTL whose
divider ignores ``rst_n`` (``ready rose 20556.9 ns after rst_n, against
20576.9 ns after the first reset``), which every other run passed. The bench
cannot see the divided clocks themselves; the rule that the first statistics
rising edge lands on a bank rising edge is held by the RTL assertion
``stat_rise_is_bank_rise`` alone.

Layout figures
--------------

Cell area by kind on the final layout, counted from the DEF (a cell that
drives a clock net or is a clock gate counts as a clock cell):

.. list-table:: Cell area by kind (um2)
   :header-rows: 1

   * - Kind
     - Release 2.0
     - Release 2.1
   * - Logic, scan, pin buffers and repair
     - 690,721
     - 689,105
   * - Clock trees and clock gates
     - 15,809
     - 17,384
   * - Spare cells
     - 12,770
     - 12,770

The clock trees grew by the inverters of the split nodes (ctrunk cells,
1,381 um2 more than release 2.0's) and the corner repeaters of the Z-shaped
runs. The logic shrank by 1,616 um2: timing repair on the new placement took
fewer buffers, the ECO stage's hold buffers included.

Global routing ends with 13,958 tracks of overflow (release 2.0:
13,224), 605 tracks above the highest of the 5,456 to 13,353 tracks that
small placement changes gave (run record r13); the trunks, routed first and
held, take their tracks before the other nets. The candidates
with trunks at twice the width and spacing ended at 16,309 to 16,521 tracks.

Placement holds every region within 78% (west zone 60.5%, south band 75.5%,
south east end 77.5%, north band 77.0%, north east end 76.7%; 73.2%
overall). After the tree stage and its repair three regions stand above
78%: south east end 78.6%, north band 79.0%, north east end 78.2% (74.9%
overall), as release 2.0's did (78.5% and 79.1%). That row stays in
``signoff/pending``.

Spare pin access
----------------

``make trial`` on the release base (the second clean build), 13.7 minutes:

.. code-block:: text

   groups with met1 of other nets over a pin: 25 of 81; most metal over the pins: g056 (met1 20.5%, met2 10.5%)
   picked g056 by usage
   picked g029 by metal over pins
   picked g037 by usage
   [ERROR DRT-0073] No access point for spare_g056_xnor2_1_1/Y (sky130_fd_sc_hd__xnor2_1).
   trial g029: router violations 29, frozen PASS
   trial g037: router violations 0, frozen PASS
   trial: failed at g056 g029

The ECO stage, which runs after the blockage over the spare cells is lifted,
reroutes about 2,500 nets in its first round for the hold buffers of its new
0.2 ns margin, and leaves other nets' met1 over a spare pin in 25 of the 81
groups (release 2.0: 16, at most 8.3% of a group's pin area; now 20.5% at
g056). At g056 the router then found no access point to a spare's output
pin. The hold margin is needed for the +0.125 ns that the releases keep,
and the ``spare_room`` row of ``signoff/pending`` takes these figures.
Keeping the blockage through the ECO stage was not tried.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``1939e85``
beside the lock folder, on 4 threads, took 40.9 minutes:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 304 s
   PASS  clocks       22 of 22 items passed, 537 s
   PASS  drc          3 of 3 items passed, 1318 s
   PASS  mutants      3 of 3 items passed, 1324 s
   SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   all checks passed
   scan-sim: PASS
   four-state: PASS

``signoff run signoff/benguela_sga.toml --release`` on the same build from
commit ``37aaab2``, which adds the record, took 23.3 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1291 s
   PASS  mutants      3 of 3 items passed, 1389 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, hold
     - +0.464, +0.143 ns
     - +0.466, +0.209 ns
   * - Power, func workload at tt
     - 93.3 mW
     - 94.1 mW
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%
   * - Clock-pin slew at tt
     - 123.2 ps
     - 124.9 ps
   * - Routed wire
     - 4.272 m
     - 4.265 m
   * - Cell area
     - 719,300 um2
     - 719,259 um2

Two clean builds
----------------

Two clean checkouts of ``1939e85`` built by ``make final`` on 4 threads (the
second in 14.9 minutes) give the same final DEF and routed netlist:

.. code-block:: text

   1cc35e519caf71b972ceea949c9bba4844bd1a7f76bab9dd0b22fa4d8c496e27  final/benguela_sga.def
   f8582be4c1494d205b269a15a639838ae33bd8923b077dda5d1318995aa995bd  final/benguela_sga.v

CI
--

``.ci/run`` in a clean clone of ``37aaab2`` with an empty ``HOME`` passed 8
of 9 steps in 1,268 s, the layout step in 866 s with the same final DEF as
the release build. The equivalence step stopped before ``eqcheck`` ran:

.. code-block:: text

   merge_gate_copies: \g_bank[3].u_queue.u_queue_gate.u_icg_2 is not a copy of \g_bank[3].u_queue.u_queue_gate.u_icg:
   GATE comes from ('_016506_', 0), the original's from ('net21565', 0)

Timing repair had cloned the ``nand2_8`` that drives the queue gate's enable,
and the preparation, which joins each gate copy to its original, compared
the enables' driving nets alone. It now matches cloned cells input by input
(commit ``32deac0``). On the same netlist ``make eqcheck`` then proved the
routed netlist equal to the RTL, and the preparation still fails on a copy
of the netlist whose clone takes a different input. ``.ci/run`` in a clean
clone of ``aaa205b`` (the release documents) with an empty ``HOME`` passed 9
of 9 steps in 1,294 s, the layout step in 887 s with the same final DEF.

Not run: ``make mutant-proofs`` (the queue and ingress RTL are release
1.4's, whose proofs hold) and the gate copies' clock power (both copies runs
missed the insertion limit before it was read). The regions after the tree
stage were not worked on.
