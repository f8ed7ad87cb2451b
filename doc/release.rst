Benguela-SGA release notes
==========================

Release 2.2
-----------

Release 2.2 is the layout of commit ``a18df76``, built by ``make signoff``
from a clean checkout (run record r20), whose figures are those of that run.
Its RTL mends the window jump by a coalesced range that starts inside a
flow's oldest gap, which counted received numbers lost and late. The sign-off
command ended with SIGNOFF PASS, and the flow checks, the scan shift and
four-state simulations, the clock and spare clock reports and the Liberty
check passed. The clean build and a build of commit ``0ce4ba5``, whose ECO
stage held a step that did not act, give the same final DEF and routed
netlist.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- A window jump by a range whose offset ``d`` is below range 0's offset
  declares a burst of ``d``, advances the head to the range's start, lowers
  every stored offset by ``d``, clears the run and the age and replays the
  range (*Benguela-SGA specification*, Range engine, Update, step 3). The
  reference model and the bench's own reference follow, and the bench run
  ``jump_inside_gap`` drives the case.
- The specification and the interface state the order across lanes, the
  wait states of an access, ready's edge after reset, the folds across
  cycles, the age after a window jump, when ``hclk`` may stop, an access
  around ``rst_n``, the range of ``hclk`` and the time to complete the
  counts. The constraints document names the four reset synchronizers in the
  reason of the ``rst_n`` exception.
- The antenna rounds swap an antenna buffer that is listed again after its
  diodes for a ``buf_8``, and allow six scans.
- The tree builder takes inverters alone (``clkinv_16``, ``clkinv_8``,
  ``inv_16``, ``inv_12``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, hold (sign-off)
     - +0.466 ns, +0.209 ns
     - +0.368 ns, +0.210 ns
   * - Insertion, latest pin at ss, sign-off's parasitics (flow's)
     - 3.800 ns (3.747 ns), statistics tree in shift
     - 3.852 ns (3.766 ns), statistics tree in func
   * - Skew within a tree, over all three in shift, across trees (ss,
       sign-off's parasitics)
     - 0.360, 0.468, 0.318 ns
     - 0.375, 0.494, 0.264 ns
   * - Skew into the gate enables, queue, histogram and SRAM port gates (ss)
     - -1.226, -1.045, -0.591 ns
     - -1.227, -1.230, -0.546 ns
   * - Clock-pin slew at tt, clock report (sign-off)
     - 121.6 ps (124.9 ps)
     - 112.9 ps (124.3 ps)
   * - Power, func workload at tt (estimate)
     - 94.1 mW
     - 93.8 mW
   * - Cell area, logic, clock trees and gates, spares (um2)
     - 689,105, 17,384, 12,770 (719,259)
     - 700,708, 17,751, 12,770 (731,229)
   * - Antenna diodes in the final layout
     - 183 um2
     - 4,715 um2
   * - Routed wire
     - 4.265 m
     - 4.310 m
   * - Global route overflow
     - 13,958 tracks
     - 11,600 tracks
   * - Trial fixes
     - g037 clean, g029 29 violations, g056 no access point to a spare pin
     - g025 clean, g029 5 violations, g055 63 violations
   * - Mutants, all and control: default draw, ``--seed 2``, ``--seed 3``,
       ``--seed 4``
     - 30 of 30 and 17 of 20; 25 of 30 and 20 of 20; 28 of 30 and 18 of 20;
       30 of 30 and 20 of 20 (bench of ``90ce81a``)
     - 30 of 30 and 17 of 20; 25 of 30 and 20 of 20; not drawn (its run with
       no mutant fails); 30 of 30 and 20 of 20
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.34%, 0.30%

Open: the skew into the queue and histogram gate enables, the global route
overflow, the room for a fix at the fullest spare groups, the regions after
the tree stage, the ``--seed 3`` draw, the late count of duplicates in a
range that starts at or inside range 0 (*Benguela-SGA design review*, J2) and
the SRAMs' typical-only views.

Release 2.1
-----------

Release 2.1 is the layout of commit ``1939e85``, built by ``make signoff``
from a clean checkout (run record r17), whose figures are those of that run.
Its RTL is release 2.0's. It judges the clock trees on the parasitics that
sign-off times with, on which release 2.0's bank tree reads 4.073 ns, over
the 4.0 ns insertion limit, and changes the clock roots and trunks so that
every tree meets the limit there. The sign-off command ended with SIGNOFF
PASS, and the flow checks, the scan shift and four-state simulations, the
clock and spare clock reports and the Liberty check passed. Two clean
builds of the layout commit give the same final DEF and routed netlist.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- ``make parasitics`` extracts the final layout as sign-off does. The clock
  reports, the standalone SDC, the Liberty views and their check, the spare
  clock reports and the hand-off SPEF read those parasitics. In shift the
  clock report holds the spread of ``clk_core`` over all three trees. The
  flow's own extraction appears only in the correlation table of the
  integration notes.
- The bank divider flop is a ``dfrtp_2`` beside its mux, the root buffer a
  ``buf_8``, and the core tree's delay cell a ``clkbuf_2``.
- Trunk nodes give each branch an inverter of its own, branches that cross a
  macro row run through its nearest gap, the balance adds each tap's offset
  from a global route of the clock nets, and the route stage routes the
  trunks first and holds them.
- The route stage repairs setup to 0.3 ns on the global routes, and the ECO
  stage repairs hold to 0.2 ns.
- The layout reads a copy of the kit's technology LEF with a minimum hole
  area of 0.2 um2 on met3 and met4, which the kit's LEF leaves out.
- The bench tests the change of ``test_mode`` while ``rst_n`` is low, the
  release of the statistics reset to the core edge, and the newest entry of
  each queue; ``make seed2-proofs`` proves four survivors of the second
  mutant draw invisible at the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, hold (sign-off)
     - +0.464 ns, +0.143 ns
     - +0.466 ns, +0.209 ns
   * - Insertion, latest pin at ss, sign-off's parasitics (flow's)
     - 4.073 ns (3.981 ns), bank tree
     - 3.800 ns (3.747 ns), statistics tree in shift
   * - Skew within a tree, over all three in shift, across trees (ss,
       sign-off's parasitics)
     - 0.558, 0.597, 0.363 ns (the last on the flow's)
     - 0.360, 0.468, 0.318 ns
   * - Skew into the gate enables, queue, histogram and SRAM port gates (ss)
     - -1.411, -1.294, -0.664 ns (flow's parasitics)
     - -1.226, -1.045, -0.591 ns
   * - Clock-pin slew at tt, clock report (sign-off)
     - 125.5 ps (123.2 ps)
     - 121.6 ps (124.9 ps)
   * - Power, func workload at tt (estimate)
     - 93.3 mW
     - 94.1 mW
   * - Cell area, logic, clock trees and gates, spares (um2)
     - 690,721, 15,809, 12,770 (719,300)
     - 689,105, 17,384, 12,770 (719,259)
   * - Routed wire
     - 4.272 m
     - 4.265 m
   * - Global route overflow
     - 13,224 tracks
     - 13,958 tracks
   * - Trial fixes
     - g037 clean; g056 and g028 52 and 48 violations, none at a pin
     - met1 and met2 over the spares kept free of the base's wiring until the ECO stage, which leaves other nets' met1 over a pin in 25 of 81 groups; of three trials (every input of one cell of each kind), g037 routes clean, g029 ends with 29 violations, and at g056 the router finds no access point to a spare's output pin
   * - Mutants, all and control: default draw, ``--seed 2``, ``--seed 3``
     - 30 of 30 and 17 of 20; 23 of 30; not drawn
     - 30 of 30 and 17 of 20; 25 of 30 and 20 of 20; 27 of 30 and 16 of 20
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%

Open: the skew into the queue and histogram gate enables (gate copies routed
twice on the new roots met it and missed the insertion limit), the global
route overflow, the room for a fix at the fullest spare groups, the regions
after the tree stage and the SRAMs' typical-only views.

Release 2.0
-----------

Release 2.0 is the layout of commit ``9f51995``, built by ``make signoff``
from a clean checkout (run record r16), whose figures are those of that run.
It is a revision of every layer. The ``STATUS`` flag and revision field that
release 1.4 added in metal are in the sources, and ``REVISION`` reads 2
(*Benguela-SGA interface*, Registers). The sign-off command ended with
SIGNOFF PASS, and the flow checks, the scan shift and four-state
simulations, the clock and spare clock reports and the Liberty check passed.
Two clean builds of the commit give the same final DEF and routed netlist.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- The saturation flag is an ordinary register of the statistics unit, on
  scan chain 3. Its behaviour is release 1.4's in every row of the
  interface. The bench reads ``STATUS`` after each reset, on the RTL and on
  both netlists.
- The route stage routes the spare tie nets first and keeps met1 and met2
  over the spare cells free of the base's wiring, so that a metal fix
  reaches the spare pins (*Benguela-SGA integration notes*, Metal-only
  fixes). ``make trial`` fixes three groups as a measure.
- Placement caps the density of the east ends and the fan-out of the scan
  enable tree, the trunks repeat each 1,400 um, and the taps get up to three
  rounds of single pads.
- The metal-fix stages stay for a later revision of this base
  (``REV=revN``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - Setup, hold (sign-off)
     - +0.522 ns, +0.134 ns
     - +0.464 ns, +0.143 ns
   * - Insertion, worst tree at ss
     - 3.958 ns (statistics)
     - 3.981 ns (bank)
   * - Skew within a tree, across trees (ss)
     - 0.401 ns, 0.411 ns
     - 0.481 ns, 0.363 ns
   * - Skew into the gate enables, queue, histogram and SRAM port gates (ss)
     - -1.151, -1.299, -0.688 ns
     - -1.411, -1.294, -0.664 ns (gate copies: -0.422, -0.404, -0.457 ns on
       a layout over the insertion and power limits, run record r16)
   * - Clock-pin slew at tt (sign-off)
     - 126.8 ps
     - 123.2 ps
   * - Power, func workload at tt (estimate)
     - 93.3 mW
     - 93.3 mW
   * - Cell area, logic, clock trees and gates, spares (um2)
     - 679,448, 16,487, 12,770 (708,705)
     - 690,721, 15,809, 12,770 (719,300)
   * - Routed wire
     - 4.194 m
     - 4.272 m
   * - Global route overflow
     - 10,503 tracks
     - 13,224 tracks
   * - Spare groups with other nets' met1 over a pin
     - 74 of 81
     - 16 of 81
   * - Trial fixes
     - g028: 5 opens at the pins
     - g037 clean; g056 and g028 52 and 48 violations, none at a pin
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``9f51995`` beside the lock
       folder
     - SIGNOFF PASS: 29 passed (lock included), then the flow checks, the
       scan shift and four-state simulations passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF PASS: 30 passed, the lock and the record within its
       tolerances of ``runs/signoff.csv`` included (commit ``1bd251f``, the
       record added)

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Skew into the clock gate enables (``clock_gate_enable_skew``)
     - -1.411 ns (queue gates), -1.294 ns (histogram gates), -0.664 ns (SRAM
       port gates) at ss
     - A gate's clock pin stands ahead of its registers by the gate stage
       and its local tree. Gate copies at the leaves met the skew but not
       the insertion and power limits (run record r16).
   * - Global route overflow (``global_route_overflow``)
     - 13,224 tracks over the 20%-adjusted capacity
     - Each queue's per-entry nets run the queue's length (run record r13).
   * - Room for a fix at the fullest spare groups (``spare_room``)
     - trials at g056 and g028 end with 52 and 48 router violations
     - The branches added to tapped base nets find no room in gcells at 118
       to 127%, while the spare pins are reached (run record r16).
   * - Surviving control mutants 91, 107 and 109
     - 17 of 20 control mutants caught (limit 14)
     - Each changes only a push copy's loading or an empty entry's words;
       ``make mutant-proofs`` proves each equal to the original at the
       ports from reset (run at release 1.4, the modules unchanged since).
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.

Release 1.4
-----------

Release 1.4 is metal revision 1 of release 1.3: the layout of commit
``ce76be1``, built by ``make signoff`` from a clean checkout (run record
r15), whose figures are those of that run. It changes the function after
tape-out in metal alone: ``STATUS`` bit 1 ``SATURATED`` and bits 15:12
``REVISION`` (*Benguela-SGA interface*, Registers). Every cell and its
place, the fill, the power grid, met5 and ``via4``, the ports and pins and
the outline are release 1.3's, and sign-off's ``[frozen]`` check judged it
against the base that ``make base-check`` rebuilds and holds to release
1.3's SHA-256. The sign-off command ended with SIGNOFF PASS, and the flow
checks, the scan shift and four-state simulations, the clock and spare clock
reports, the mask report and the Liberty check passed. Two clean builds of
the commit give the same patched DEF and routed netlist.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- ``SATURATED`` is set by a counter event of either pipeline that holds a
  lost or burst count at its limit, cleared by a ``STATUS`` read and by
  ``rst_n``; ``REVISION`` reads 1. The specification, the interface, the
  reference model, the bench and the RTL changed in that order; the RTL and
  bench changes are patches in ``eco/rev1`` on the frozen sources.
- 15 spare cells of groups g047, g048, g049 and g052 carry the change
  (*Benguela-SGA integration notes*, Revision 1); the hand-off spare table
  marks them.
- The flag register is a spare ``dfrtp_1`` on the nearest ungated leaf of
  the statistics tree and the statistics reset, off the scan chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, hold (sign-off)
     - +0.522 ns, +0.144 ns
     - +0.522 ns, +0.134 ns
   * - Insertion, worst tree at ss
     - 3.935 ns (statistics)
     - 3.958 ns (statistics, the flag's leaf)
   * - Skew within a tree, across trees (ss)
     - 0.398 ns, 0.413 ns
     - 0.401 ns, 0.411 ns
   * - Power, func workload at tt (estimate)
     - 93.3 mW
     - 93.3 mW
   * - Cell area (sign-off)
     - 708,705 um2
     - 708,705 um2 (no cell added)
   * - Spares used
     - none
     - 15: 3 ``buf_4``, 2 each of ``nor2_1``, ``a21oi_1``, ``nand3_1``,
       ``nand2_1``, ``inv_2``, one ``mux2_1`` and one ``dfrtp_1``
   * - Masks changed
     - (base)
     - ``mcon``, met1, ``via``, met2, ``via2``, met3, ``via3``, met4
   * - Routed wire
     - 4.191 m
     - 4.194 m
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``ce76be1`` beside the lock
       folder
     - SIGNOFF PASS: 30 passed (lock and frozen included), then the flow
       checks, the scan shift and four-state simulations passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF PASS: 31 passed, the lock, the frozen check and the record
       within its tolerances of ``runs/signoff.csv`` included

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Global route overflow of the base (``global_route_overflow``)
     - 10,503 tracks over the 20%-adjusted capacity
     - Each queue's per-entry nets run the queue's length (run record r13).
   * - Room beside the spares (``spare_room``)
     - 46 of 81 groups in gcells at 100% or more; a trial fix at g028 left 5
       opens at its pins
     - The groups stand in the overflowing queue areas, and held wiring
       covers their pins (run record r15).
   * - Skew into the clock gate enables (``clock_gate_enable_skew``)
     - -1.299 ns (histogram gates), -1.151 ns (queue gates), -0.688 ns (SRAM
       port gates) at ss
     - A gate's clock pin stands ahead of its registers by the gate stage
       and its local tree (run record r12).
   * - Surviving control mutants 91, 107 and 109
     - 17 of 20 control mutants caught (limit 14)
     - Each changes only a push copy's loading or an empty entry's words;
       ``make mutant-proofs`` proves each equal to the original at the
       ports from reset.
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.

Release 1.3
-----------

Release 1.3 is the layout of commit ``7ee81f3``, built by ``make signoff``
from a clean checkout (run record r14). Its figures are those of that run.
It is the tape-out base: release 1.2's design with spare cells placed for
fixes in metal alone, on the same outline, with the same ports, clocks,
modes, function and testbench. The sign-off command ended with SIGNOFF
PASS, and the flow checks, the scan shift and four-state simulations, the
clock and spare clock reports and the Liberty check passed. Two clean builds
of the commit give the same final DEF and routed netlist.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- 81 groups of spare cells (inverters, buffers, NAND, NOR, AOI, OAI, XOR,
  XNOR, MUX2, two ``dfrtp_1`` flops and a tie cell each) stand within
  100 um of every logic cell, tied off, out of the chains and left alone by
  repair (*Benguela-SGA floorplan*, Spare cells). The hand-off folder lists
  them, and the integration notes say how a fix takes a spare flop's clock
  and reset and how sign-off's ``[frozen]`` check judges it.
- The tree builder takes only the strong clock cells, which kept the trees
  within 4.0 ns with the spares in (*Benguela-SGA clocking*, Construction).
- The ECO stage repairs setup to a margin of 0.35 ns, which keeps sign-off's
  setup above release 1.1's +0.294 ns.
- The route stage reports the global route usage under every spare group,
  and the flow check fails on a full one that ``signoff/pending`` does not
  list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power, func workload at tt (estimate)
     - 93.1 mW
     - 93.3 mW
   * - Internal, switching, leakage
     - 21.8, 17.2, 0.15 mW
     - 22.0, 17.1, 0.15 mW
   * - Clock network, sequential, combinational
     - 11.3, 13.6, 9.7 mW
     - 11.4, 13.6, 9.8 mW
   * - Cell area (sign-off)
     - 694,207 um2
     - 708,705 um2 (spares 12,770)
   * - Routed wire
     - 4.169 m
     - 4.191 m
   * - Global route overflow
     - 5,969 tracks
     - 10,503 tracks
   * - Setup, hold (sign-off)
     - +0.474 ns, +0.125 ns
     - +0.522 ns, +0.144 ns
   * - Insertion, worst tree at ss
     - 3.933 ns (statistics)
     - 3.935 ns (statistics)
   * - Skew within a tree, across trees (ss)
     - 0.372 ns, 0.394 ns
     - 0.398 ns, 0.413 ns
   * - Gate-enable skew at ss (histogram, queue, SRAM port gates)
     - -1.277, -1.099, -0.576 ns
     - -1.303, -1.153, -0.686 ns
   * - Clock-pin slew at typical, worst
     - 118.2 ps
     - 126.8 ps
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``7ee81f3``
     - SIGNOFF PASS: 28 passed (the lock folder out of reach, so ``lock``
       N/A), then the flow checks, the scan shift and four-state simulations
       passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF PASS: 30 passed, the lock compared and the record within its
       tolerances of ``runs/signoff.csv``

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Global route overflow (``global_route_overflow``)
     - 10,503 tracks over the 20%-adjusted capacity, none short of free
       tracks; detailed routing clean
     - Each queue's per-entry nets run the queue's length in a band about
       160 um high (run record r13).
   * - Room beside the spares (``spare_room``)
     - 46 of 81 groups in gcells at 100% or more (highest 125.0%)
     - The groups stand within 100 um of the logic, in the overflowing queue
       areas.
   * - Skew into the clock gate enables (``clock_gate_enable_skew``)
     - -1.303 ns (histogram gates), -1.153 ns (queue gates), -0.686 ns (SRAM
       port gates) at ss
     - A gate's clock pin stands ahead of its registers by the gate stage and
       its local tree; gate copies at the leaves still lead by 0.46 ns (run
       record r12, design review Q1 and Q2).
   * - Surviving mutants 27, 91, 107 and 109
     - 29 of 30 and 17 of 20 control mutants caught (limits 26 and 14)
     - Each changes only an empty entry's words, a push copy's loading or a
       limit no test reaches; the testbench is locked.
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.
   * - Trial metal-only fix
     - not run
     - The ``[frozen]`` check will judge the first fix on this base.

Release 1.2
-----------

Release 1.2 is the layout of commit ``f9cd95f``, built by ``make signoff``
from a clean checkout (run record r11). Its figures are those of that run.
The block is signed off on the same outline as release 1.1, with the same
ports, clocks, modes and function: the sign-off command ended with SIGNOFF
PASS, and the flow checks, the scan shift and four-state simulations and the
Liberty check passed. The testbench and its inputs are those of release 1.1,
so the power figures of both releases come from the same workload.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Each SRAM port is clocked through a clock gate only in cycles with an
  access, and range list words that stay zero are not written again
  (*Benguela-SGA specification*, Macro accesses).
- The queue entries stand behind a clock gate per queue, opened by a push to
  the bank or a queued entry (*Benguela-SGA specification*, Clock gating).
- Ingress keeps one copy of the push words per bank, loaded only when the
  bank receives.
- The clock tree copies large gates per region, hangs the larger gates on
  the root, builds leaf clusters of 40 and joins regions under 40 pins
  (*Benguela-SGA clocking*).
- Placement runs at a 0.80 density target with a 75% cap over the west zone,
  global routing at up to 500 congestion rounds, and the ECO stage buffers
  inputs whose loads stand far from their pins (*Benguela-SGA floorplan*,
  run record r10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, func workload at tt (estimate)
     - 151.5 mW
     - 93.1 mW
   * - Internal, switching, leakage
     - 61.2, 36.2, 0.15 mW
     - 21.8, 17.2, 0.15 mW
   * - Clock network, sequential, combinational
     - 15.1, 26.5, 30.0 mW
     - 11.3, 13.6, 9.7 mW
   * - Macros: fixed estimate, Liberty clock-pin power
     - 54.0, 26.0 mW
     - 54.0, 4.5 mW
   * - Cell area (sign-off)
     - 698,321 um2
     - 694,207 um2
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
     - 3.873 ns (bank)
     - 3.933 ns (statistics)
   * - Skew within a tree, across trees (ss)
     - 0.509 ns, 0.402 ns
     - 0.372 ns, 0.394 ns
   * - Clock-pin slew at typical, worst
     - 144.8 ps
     - 118.2 ps
   * - Static IR drop, VPWR and VGND
     - 0.71%, 0.61%
     - 0.36%, 0.32%

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``f9cd95f``
     - SIGNOFF PASS: 29 passed, then the flow checks, the scan shift and
       four-state simulations passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF PASS: 30 passed, the record within 2% of
       ``runs/signoff.csv``

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Global route overflow (``global_route_overflow``)
     - 5,969 tracks over the 20%-adjusted capacity, none short of free
       tracks; detailed routing clean
     - The queues' wiring in bands about 160 um high at the outline's 56%
       starting utilization (run records r07 and r10).
   * - Skew into the clock gate enables (``clock_gate_enable_skew``)
     - -1.277 ns (histogram gates), -1.099 ns (queue gates) at ss
     - The clock pin of a gate on the root stands ahead of its registers by
       the gate and its local tree (design review P1).
   * - Surviving mutants 27, 91, 107 and 109
     - 29 of 30 and 17 of 20 control mutants caught (limits 26 and 14)
     - Each changes only an empty entry's words, a push copy's loading or a
       limit no test reaches; the testbench is locked for this release.
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.

Release 1.1
-----------

Release 1.1 is the layout of commit ``316f5ae``, built by ``make signoff``
from a clean checkout (run record r08). Its figures are those of that run.
The block is signed off on the specification's outline: the sign-off command
ended with SIGNOFF PASS, and the flow checks, the scan shift and four-state
simulations and the Liberty check passed.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Floorplan
     - three macro rows with an opening in each edge row, 2799.56 x 1748.96 um
     - three macro rows with 52 um gaps and no openings, 2707.10 x 1691.84 um
       (*Benguela-SGA floorplan*)
   * - Die, starting utilization
     - 4,896,318 um2, 36.8%
     - 4,579,980 um2, 56.2%
   * - Region limit at placement
     - 65%
     - 78%, derived from the trials that routed
   * - Clock trees
     - root buffer by the placement estimate, synthesized bypass delay cells
     - root buffer on the tree that ends earlier, bypass delay cells matched
       to the divider at ss, no parity repeaters, strong pads at the taps,
       leaf clusters of 50 (*Benguela-SGA clocking*)
   * - ECO stage
     - one round
     - up to four rounds to a 0.05 ns setup margin and 10% slew margin,
       passing on the best
   * - IR feed points
     - both ends of every strap
     - strap ends on the core edge only
   * - Setup, hold (sign-off)
     - +0.292 ns, +0.064 ns
     - +0.294 ns, +0.146 ns
   * - Insertion, worst tree at ss
     - 3.93 ns
     - 3.873 ns
   * - Static IR drop, VPWR and VGND
     - 0.54%, 0.49%
     - 0.71%, 0.61%
   * - Global route overflow
     - 2,377 tracks
     - 10,688 tracks
   * - Power (estimate)
     - 152.6 mW
     - 151.5 mW

The RTL, the testbench, the constraints and the pin list are unchanged; the
pins moved with the outline (*Benguela-SGA integration notes*, Pins).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``316f5ae``
     - SIGNOFF PASS: 29 passed, then the flow checks, the scan shift and
       four-state simulations passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF PASS: 30 passed, the record within 2% of
       ``runs/signoff.csv``

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Global route overflow (``global_route_overflow``)
     - 10,688 tracks over the 20%-adjusted capacity, none short of free
       tracks; detailed routing clean
     - At 56% starting utilization the placed logic fills 72% of the rows in
       bands about 160 um high, where the queues' wiring runs (run record r07).
   * - Surviving control mutants 107 and 109
     - 18 of 20 control mutants caught (limit 14)
     - Both corrupt only the count of an empty queue entry; their proofs of
       invisibility did not finish (``make mutant-proofs`` fails).
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.

Contents
~~~~~~~~

The repository holds the RTL and its testbench, the reference model and the
protocol models, the constraints of both modes, the synthesis, floorplan,
power grid, scan, placement, clock tree, routing, ECO and final scripts, the
sign-off configuration, the documents and the run records. ``make handoff``
rebuilds from them the files that chip integration takes, listed with their
make targets in the integration notes (*Benguela-SGA integration notes*,
Hand-off files):

- the routed database (ODB and DEF) of the final stage, after the ECO stage;
- the GDS with the SRAM layouts merged, and the abstract LEF;
- Liberty views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, checked
  against the routed netlist and its parasitics by ``make view-check``;
- the routed netlist, plain and with supply pins;
- SPEF at the three corners;
- standalone SDC of both modes at each corner;
- the clock and skew report.

None of these files is committed.

Release 1.0
-----------

Release 1.0 is the layout of commit ``30dcba0``, built by ``make signoff``
from a clean checkout (run record r06), on the 4.90 mm2 floorplan. It was
not signed off: the die missed the outline goal of the specification's
limits, and the release run of the sign-off command failed on it.

Verdicts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``30dcba0``
     - SIGNOFF OPEN: 28 passed, open: goals (the outline), then the flow
       checks, the scan shift and four-state simulations passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF FAIL: 29 passed, failed: goals (die 4,896,318 um2 against at
       most 4,580,000 um2); the figures were within the record's 2% of
       ``runs/signoff.csv``

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Outline goal (``benguela_sga:goals:die_area_um2``, ``floorplan_outline``)
     - die 4,896,318 um2 against at most 4,580,000 um2
     - The three macro rows with their openings set the core at 2779 um wide.
       Three floorplans at the goal missed: the best routed with no violation
       but ended 0.015 ns short of setup with a 4.067 ns clock tree
       (``runs/r05_outline_trials.rst``).
   * - Starting utilization (``floorplan_utilization``)
     - 36.8% against 56%
     - Same cause.
   * - Global route overflow (``global_route_overflow``)
     - 2,377 tracks over the 20%-adjusted capacity, none short of physical
       tracks; detailed routing clean
     - Macro pins facing each other across the bands and the middle row's
       channels.
   * - Surviving control mutants 107 and 109
     - 18 of 20 control mutants caught (limit 14)
     - Both corrupt only the count of an empty queue entry; their proofs of
       invisibility did not finish (``make mutant-proofs`` fails).
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.
