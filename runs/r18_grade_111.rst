r18: the 111.1 MHz grade on release 2.1
=========================================

The 111.1 MHz grade runs the block with ``clk_core`` at 9.0 ns. Before that
grade is designed, release 2.1 was built unchanged at it, so that the plan
starts from routed figures. The build is commit ``8aecd55`` of main, whose
RTL and layout scripts equal those of the release layout (commit
``1939e85``), with the grade's constraints applied as
``runs/r18_grade_111.patch``. Synthesis reads the same SDC and mapped for
9.0 ns. The flow ran on 4 threads from synthesis to the final database,
then ``make parasitics`` and ``make clock-report``. Every figure below is at
the grade's constraints unless a column names release 2.1's own.

Constraints
-----------

Only ``constraints/func.sdc`` changes. Every figure tied to the core period
scales with it, and ``hclk``, the AHB-Lite budgets, the ``hclk`` handshake
bound and chain 7's ports stay as they are. ``constraints/shift.sdc`` is
unchanged, since shift keeps its 40 ns period and its only other bound is
the functional ``hclk`` period.

.. list-table:: Changed lines of constraints/func.sdc
   :header-rows: 1

   * - Constraint
     - Release 2.1
     - Grade
     - Reason
   * - ``clk_core`` period
     - 10.0 ns
     - 9.0 ns
     - the grade; ``clk_bank`` (18.0 ns) and ``clk_stat`` (36.0 ns) follow
       by their division
   * - Setup uncertainty of ``clk_core``, ``clk_bank``, ``clk_stat``
     - 0.3, 0.6, 1.2 ns
     - 0.27, 0.54, 1.08 ns
     - 3% of each period
   * - Descriptor inputs, maximum (minimum)
     - 6.5 (0.8) ns
     - 5.85 (0.8) ns
     - 65% of the core period
   * - Ready outputs, maximum
     - 6.5 ns
     - 5.85 ns
     - 65% of the core period
   * - Core test ports (``test_mode``, ``scan_en``, chains 0 to 6)
     - 4.0 ns
     - 3.6 ns
     - 40% of the core period
   * - ``rst_n`` maximum delay
     - 10.0 ns
     - 9.0 ns
     - a quarter of the shortest reset pulse, one ``clk_stat`` period
       (36 ns at the grade)

Synthesis keeps its own margin of 1.5 ns on top of the release's fixed
0.3 ns, so it aimed at 7.2 ns (7.23 ns with the grade's 0.27 ns). The
specification gives the minimum ``rst_n`` length as four core cycles (36 ns
at the grade), one ``clk_stat`` period, and the bound follows it.

Flow
----

.. list-table:: Stage run times on 4 threads
   :header-rows: 1

   * - Stage
     - Release 2.1 at 10.0 ns
     - Grade
   * - Synthesis to scan swap
     - 0.2 min (57,396 cells)
     - 0.3 min (58,852 cells)
   * - Placement
     - 0.4 min
     - 0.5 min
   * - Tree stage
     - 2.7 min
     - 2.8 min
   * - Route stage
     - 6.5 min
     - 9.3 min
   * - ECO stage
     - 4.8 min
     - stopped after 32.8 min in round 2
   * - Final stage
     - 0.4 min
     - 0.7 min

The route stage began its repair at -2.102 ns on the global routes (TNS
-524 ns, 1,575 endpoints) and ended it at -1.598 ns, with 4,732 buffers
inserted and 17,072 cells resized. Detailed routing then closed with no
violation, and the routed layout timed -1.115 ns on the flow's extraction.

The ECO stage stopped on a check of its own in its second round:

.. code-block:: text

   eco round 1: 5890 cells added or resized, 0 removed, 12514 nets routed again
   eco round 1: 135 violating checks, 19 short of their margins, worst setup -3.292 ns; 135 violating before the stage
   eco round 2: 3430 cells added or resized, 0 removed, 8295 nets routed again
   [WARNING DRT-9910] 1970 violations are left after 6 rounds; this layout does not close.
   [WARNING DRT-9976] 4 start(s) in a row left 1970 violations or more, and the router rests. ...
   antenna scan, round 3: 12 pins
   Error: eco.tcl, 268 antenna scan: 12 pins still break the rule after diodes and buffers

Round 1 mended the slews near their limit with buffers, and on the full
rows they landed far from their nets. A descriptor input reached its lane
register through a ``buf_2`` driving 0.49 pF with a 3.7 ns edge (-3.292 ns),
and a bank FIFO path fell to -3.111 ns. Round 2 changed 3,430 more cells
and routed 8,295 nets again, and the router left 1,970 violations, most of
them where it found more nets than tracks in queue 2's stretch of the north
band (x = 1,360 to 1,510 um). The
router then stopped wiring, so the antenna rounds could not mend their pins.
Round 1 was worse than the route stage's layout on worst slack, and round 2
could not be routed, so the stage was run again with ``ECO_ROUNDS=0`` from
the environment. It then passes the route stage's layout on, with the port
buffers timed but not kept, and the final stage, ``make parasitics`` and
the clock report followed. The round 1 layout and the logs of the
stopped stage are kept with the trial build.

A stage that passes on its input copies the input's files with their dates,
which are older than the stage's stamp, so make ran the ECO stage again on
the next target. That second run was stopped and the passed-on files were
touched.

Setup by stage
--------------

Func mode at ss with OCV and uncertainty, scan flops and clock gates
included, timed by ``scripts/grade_report.sh`` in sessions of one corner
(the route stage's global routes are the stage's own report):

.. list-table:: Worst setup slack, TNS and violating endpoints (ns)
   :header-rows: 1

   * - Stage
     - Grade
     - Release 2.1 at 10.0 ns
     - Release 2.1 layout at 9.0 ns
   * - Placement, placement estimate, ideal clocks
     - +1.145, 0, 0
     - +1.483, 0, 0
     - +0.513, 0, 0
   * - Tree stage after its repair, placement estimate
     - +0.684, 0, 0
     - +0.952, 0, 0
     - -0.018, -0.019, 2
   * - Route stage on the global routes, before and after repair
     - -2.102 and -1.598
     - -1.647 and +0.331
     -
   * - Route stage routed, flow's extraction
     - -1.115, -109.2, 287
     - +0.293, 0, 0
     - -0.677, -179.1, 738
   * - ECO stage, flow's extraction
     - round 1: -3.192, -952.2, 914; passed on: the route stage's layout
     - +0.365, 0, 0
     - -0.605, -172.1, 738
   * - Final layout, sign-off's parasitics
     - -1.195, -115.0, 280
     - +0.464, 0, 0
     - -0.506, -89.9, 523
   * - Worst descriptor input, placement to final
     - +1.325, +0.774, -0.186, -3.192 (round 1), -0.213
     - +1.580, +1.075, +0.415, +0.510, +0.476
     - +1.260, +0.755, +0.095, +0.190, +0.156

The tree stage held the grade at +0.684 ns, and routing took 1.8 ns from
it, against 0.66 ns at 10.0 ns. The descriptor input path followed the
same way as on release 2.1's candidate F (-0.27 ns routed, -0.78 ns after
the ECO stage), more steeply: -0.186 ns routed and -3.192 ns after round 1.

Hold at ff on the routed layout is +0.065 ns in func and +0.073 ns in shift,
with no violation, under the +0.125 ns that the releases keep, since the ECO
stage that repairs hold to 0.2 ns passed on the route stage's layout. Shift
setup is +2.713 ns. Hold at ss is +0.294 ns.

Failing endpoints
-----------------

``scripts/grade_classes.py`` classes every failing endpoint by its worst
path, and on that class's worst path splits the data path into logic cells,
repeaters (buffers and inverters) and wire, the capture clock's skew against
the launch and the library setup time. On the routed layout it measures the
class's nets against their half-perimeter and spanning tree, and their
share of the detour in the queue areas. ``scripts/grade_report.sh`` runs it
with ``PNR`` set to the place-and-route command of ``tools/tools.mk``, on
the grade's build, on release 2.1's build at the grade's constraints, and at
release 2.1's own constraints with ``GRADE_MARGIN=1.0``. The classing failed,
as it must, on a summary line with a word added, on a missing summary, on
522 paths against 523 violating endpoints and on a DEF with a broken via
name.

.. list-table:: Grade, final layout, failing endpoints by end group (ns)
   :header-rows: 1

   * - End group
     - Count
     - Worst
     - Total
     - Cells (repeaters)
     - Logic / repeater delay
     - Skew
     - Routed / tree
   * - ``queue.entry_end``
     - 97
     - -1.195
     - -48.6
     - 22 (13)
     - 3.37 / 4.33
     - -0.35
     - 2.28
   * - ``queue.age_order``
     - 64
     - -0.548
     - -26.7
     - 28 (11)
     - 4.67 / 2.41
     - -0.33
     - 1.54
   * - ``queue.entry_start``
     - 36
     - -0.823
     - -16.6
     - 26 (12)
     - 4.11 / 3.14
     - -0.54
     - 2.22
   * - ``queue.entry_newest``
     - 16
     - -0.552
     - -6.9
     - 30 (15)
     - 3.57 / 3.45
     - -0.34
     - 1.95
   * - ``queue.entry_valid``, ``drain_count``, ``entry_count``,
       ``free_count``, ``age_tail``, ``drain_seq``
     - 59
     - -0.516
     - -15.4
     - 23 to 32
     - 3.4 to 4.5 / 2.6 to 3.6
     - -0.32 to -0.43
     - 2.19 to 2.64
   * - ``u_ingress.lane_data`` (descriptor inputs)
     - 8
     - -0.213
     - -0.8
     - 4 (4)
     - 0 / 1.66
     - -0.28
     - 1.55

272 of the 280 failing endpoints are in queue 2, all launched from
ingress's push copies of bank 2 (``g_push[2].index`` 184, ``g_push[2].seq``
73) and ``push_valid`` (15). The other queues and every other unit pass.
The eight others are descriptor inputs into ``lane_data``, 3.3 mm of wire
through four buffers. No ready output fails (+1.343 ns).

Queue 2 fails on its wiring. Its nets are routed at 1.27 times their
spanning trees, against 1.09 to 1.14 in the other queue areas and 1.11 on
release 2.1, and the area holds 11,419 nets against 9,761 on release 2.1.
On the worst path two nets were routed in 1,860 and 1,817 um for 305 and
236 um of half-perimeter, and their drivers and wires took 2.43 ns of the
path. On release 2.1's failing classes only one worst path has a net routed
at twice its tree, carrying 0.09 ns.
The failing class holds only 2.8% of the detour in the queue areas, so the
detours belong to the area and not to these nets. Global routing overflowed
by 14,456 tracks before the route stage's repair and 18,639 after it,
against 13,958 and 14,489 on release 2.1, and the tightest gcell (150%)
lies in queue 2's stretch at (1338.6, 1076.4) um.

.. code-block:: text

   u_ingress.g_push[2].seq[19]$_DFFE_PP0P_/Q > g_bank[2].u_queue.entry_end[24]$_DFFE_PP0P_/D -1.195
      0.683   8.297 buf_6     rebuffer24910/X   cap= 398.0fF slew= 0.58 x= 1508.2 y= 1132.8
      0.651   9.137 nand2b_1  _081651_/Y        cap=   5.8fF slew= 0.14 x= 1221.0 y= 1116.6
      1.391  11.050 buf_4     rebuffer28394/X   cap= 414.5fF slew= 1.77 x= 1214.1 y= 1121.9
      0.740  11.960 o21a_1    _088891_/X        cap=  10.5fF slew= 0.19 x= 1440.9 y= 1114.0

Release 2.1's own layout at 9.0 ns fails 523 endpoints, every one in a
queue (253, 142, 84 and 44 in queues 0 to 3), led by ``age_order`` (185),
``entry_end`` (108), ``entry_count`` (46) and ``entry_newest`` (40). 492 of
them are launched from the push copies of the four banks. No port path
fails there (descriptor inputs +0.156 ns, ready +0.275 ns). Its failing paths carry 6 to
12 repeaters (1.4 to 2.7 ns) and cross the queue two to three times along
the band (x from 955 to 1,498 um in queue 0), with nets at 1.04 to 1.21
times their trees. Read at 10.0 ns the same session finds 634 endpoints
within 1.0 ns of setup, 586 of them in the queues and 45 ``lane_data``
inputs, against 625, 577 and 45 in an earlier count on the same layout
whose script is not kept. The capture clock of
the queue registers arrives 0.3 to 0.7 ns before that of the launching push
copies on both layouts.

Other domains and paths
-----------------------

.. list-table:: Worst setup slack by group, final layout, sign-off's parasitics (ns)
   :header-rows: 1

   * - Group
     - Grade
     - Release 2.1 layout at 9.0 ns
     - Release 2.1 at 10.0 ns
   * - ``clk_bank`` (18.0 ns)
     - +0.978
     - +0.354
     - +2.294
   * - ``clk_stat`` (36.0 ns)
     - +0.636
     - +0.807
     - +2.451
   * - Into the bank SRAMs
     - +1.951
     - +0.354
     - +2.294
   * - Statistics SRAM read, increment and write back
     - +0.636
     - +1.204
     - +3.084
   * - Out of the bank SRAMs
     - +5.326
     - +5.650
     - +6.590
   * - ``hclk``
     - +5.734
     - +7.085
     - +7.085

The SRAM figures rest on the typical-only SRAM views and are estimates.

Clocks
------

The grade's trees end 0.2 to 0.35 ns later than release 2.1's on the tree
stage's estimate, and routing added 0.22 to 0.38 ns, as on release 2.1 (0.26
to 0.36 ns). Placement's setup repair at 9.0 ns split the bank divider
flop's output net, and the bank mux now hangs behind the flop's own toggle
inverter and a new ``inv_1`` (``rebuffer16056``). The bank root delay rose
from 1.522 to 1.810 ns, and the balance, which aims every tap at one target,
moved all three trees later. The floorplan check passes the divider loads
all the same, since it follows the divider's cone through any logic to the
muxes.

.. list-table:: Latest clock pin, func at ss (ns)
   :header-rows: 1

   * - Tree
     - Grade estimate
     - Grade routed
     - Release 2.1 estimate
     - Release 2.1 routed
   * - core
     - 3.585
     - 3.804 (+0.219)
     - 3.372
     - 3.689 (+0.317)
   * - bank
     - 3.779
     - 4.159 (+0.380)
     - 3.431
     - 3.694 (+0.263)
   * - stat
     - 3.659
     - 3.998 (+0.339)
     - 3.433
     - 3.796 (+0.363)

.. list-table:: make clock-report on sign-off's parasitics, grade (ns, latest pin / skew)
   :header-rows: 1

   * - Mode and corner
     - core
     - bank
     - stat
     - All three in shift
     - Result
   * - func, ss
     - 3.804 / 0.299
     - 4.159 / 0.369
     - 3.998 / 0.385
     -
     - FAIL, bank insertion over 4.0
   * - shift, ss
     - 3.804 / 0.299
     - 3.907 / 0.369
     - 3.993 / 0.385
     - 3.993 / 0.488
     - PASS
   * - func, ff
     - 1.455 / 0.169
     - 1.495 / 0.160
     - 1.460 / 0.189
     -
     - PASS
   * - shift, ff
     - 1.455 / 0.169
     - 1.477 / 0.160
     - 1.516 / 0.189
     - 1.516 / 0.230
     - PASS
   * - func, tt
     - 2.149 / 0.227
     - 2.245 / 0.214
     - 2.187 / 0.244
     -
     - FAIL, clock-pin slew 136.2 ps over 130 ps

The worst crossing skew is -0.407 ns (bank to statistics, func, ss), within
0.6 ns. The gate-enable classes of ``signoff/pending`` read -1.342 ns (queue
gates) and -1.410 ns (histogram gates), against -1.226 and -1.045 ns on
release 2.1, and the statistics SRAM port gates now miss too, at -0.709 ns
(release 2.1: -0.591 ns). The worst clock pin at ss and tt is a queue 2
``age_order`` register (212.2 ps at ss). The failing reports were kept as
``clocks/func.ss_100C_1v60.rpt.new`` and ``clocks/func.tt_025C_1v80.rpt.new``.

Layout
------

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Grade
   * - Cell area, spares included
     - 719,259 um2
     - 731,977 um2
   * - Utilization at placement
     - 73.2%, no region above 78%
     - 75.1%; south band 78.9%, south east end 79.6%, north east end 79.2%
   * - Utilization after the tree stage
     - 74.9%, three regions above 78%
     - 74.8%; south east end 79.0%, north east end 79.5%
   * - Global route overflow, before and after the route stage's repair
     - 13,958 and 14,489 tracks
     - 14,456 and 18,639 tracks
   * - Spare groups in gcells at 100% or more
     - 48 of 81
     - 52 of 81
   * - Router violations, antenna faults, wiring faults (final stage)
     - 0, 0, 0
     - 0, 0, 0
   * - Routed wire (route stage)
     - 4.252 m
     - 4.560 m

Power
-----

Sign-off's ``power`` check was run alone with the grade's design file
(``design_111.json``), so the workload runs at 9.0 ns on the new bench
(run record r19), at tt on the final layout and its parasitics:

.. list-table:: Power, func workload at tt
   :header-rows: 1

   * - Layout
     - Core period
     - Power
   * - release 2.1
     - 10.0 ns
     - 94.1 mW (release sign-off)
   * - release 2.1
     - 9.0 ns
     - 98.07 mW
   * - grade trial
     - 9.0 ns
     - 99.07 mW

The trial's figure has no ECO stage in it (no hold buffers from its rounds),
and both rest on the SRAMs' Liberty and the macro budget, so they are
estimates. Glitch power is left out, since the activity comes from a run
without cell delays.

What would close each class
---------------------------

.. list-table:: Changes, with gains estimated from the measured paths
   :header-rows: 1

   * - Class
     - Change
     - Estimated gain
     - Cost
   * - Queue matches, every end group
     - RTL within the cycle: each entry registers its index, end and start
       matches against the next push words of both lanes, computed from its
       next state (a free entry's words are the push words, an appended or
       prepended end is one of two shared compares), so that the cycle
       starts from a match flop and not from the push copies and their
       16-bit compares
     - from the push copy to the end of the compare, release 2.1's worst
       index path takes 2.03 ns, its worst sequence path 1.22 ns and the
       grade's worst path (a sequence copy, six repeaters) 2.88 ns, against
       about 0.6 ns for a match flop and its fan-out: about 1.4, 0.6 and
       2.3 ns
     - 96 scan flops and about 100 gates a queue, about 15,000 um2 (2.1%),
       in the bands that overflow; power not measured; the queue's ports and
       the specification's rules are unchanged, so a port comparison of the
       queue with release 2.1's (the miter of ``make mutant-proofs``), the
       bench and the equivalence check cover it
   * - ``queue.age_order``, ``age_tail``
     - RTL within the cycle: tail and tail plus one held as registered
       one-hot pointers, so that the second create writes through an AND and
       not an adder and a decoder
     - 0.3 to 0.5 ns on the largest class of release 2.1 at 9.0 ns (185)
     - 32 flops a queue, about 4,000 um2 in all; the same proof
   * - Queue 2's detours (the grade's failing set)
     - flow: reach the route stage with met paths, so that its repair does
       not add thousands of buffers in the queue areas; the RTL changes above
       remove most of the repair's work there
     - on the grade's worst path 2.43 ns is on two detoured nets, about
       1.4 ns of it over what their half-perimeters would take
     - none in area; the overflow must be read again
   * - Capture skew into the queues
     - tree: the queue gates' taps padded to the arrival of the push copies
     - up to 0.3 to 0.6 ns, bounded by the queue to ingress paths (+0.500
       ns on the grade, +0.210 ns on release 2.1 at 9.0 ns), which close the
       two-cycle loop through ``free_count``, ingress and the push copies
     - insertion: the trees have no room under 4.0 ns until the bank root
       is mended
   * - Bank insertion, all trees
     - flow: the nets from the divider flops to the bypass muxes kept out of
       repair (dont-touch from placement on), and the floorplan check to
       fail on a cell between them
     - bank root 0.29 ns earlier, about 0.25 ns on every tree after the
       balance, which takes the bank tree under 4.0 ns
     - none
   * - ``u_ingress.lane_data`` inputs
     - placement: the 56 lane registers beside the descriptor pins on the
       west edge, as the pin cells are placed, so that the 3.3 mm run lies
       behind the register
     - about 1 ns of the 1.66 ns of buffers and wire
     - the run moves to the register to skid-buffer paths, which have the
       whole cycle; the floorplan check must hold the registers to the west
       zone
   * - ECO stage on a failing layout
     - flow: slews repaired by sizing alone, and no further round after one
       that is worse than the best seen
     - keeps the route stage's -1.115 ns instead of -3.192 ns
     - none

Pipelining between ingress and the queues is not open to the grade: the
interface forwards a pair only to queues with at least four free entries,
lane 1 is placed against the queue as lane 0 left it, and a fold into the
oldest entry in its drain cycle is drained with it, so a stage in front of
the match would change when ready falls. The match flops above keep every
rule, because each holds the comparison of the entry's state after this
cycle with the words that arrive in the next. A shorter, deeper queue area
would shorten the two to three crossings of the queue on each path, but the
bands are set by the macro rows, and run record r13 found no placement
guide that kept the entries together.

Not run or not checked
----------------------

Sign-off, the bench, the equivalence check, the
Liberty views and the hand-off were not run on the grade. The ECO stage's
rounds 3 and 4 were not reached, and hold was not repaired to its 0.2 ns
margin. The proposed changes are estimates from the measured paths and were
not built. The detours are measured against a rectilinear spanning tree,
which is at least the Steiner length, so they are if anything understated.
The 9-endpoint difference against that earlier count at 10.0 ns was not
traced.
