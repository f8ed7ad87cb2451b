r05: floorplans at the 4.58 mm2 outline
========================================

The limits gained an outline goal of 4,580,000 um2, and the floorplan was
drawn again for it: the largest 1.6:1 die within the goal (2707.10 by
1691.84 um), three macro rows with four equal gaps of 52.0 um in each edge
row, no openings, and rows solved to 56% starting utilization by routing-only
pin channels along the band edges. The plan was reviewed before layout
(*Design review*, floorplan review at the outline). Each trial ran in a build
folder of its own from the frozen netlist at 4 threads and was judged at
placement and global route, and those without a stopping fault were routed.
Trials A, C and D are different floorplans, and B, E, F and G each change one
thing in one of them. None met every target, so the floorplan of ``5cb57cd``
stayed the block's for release 1.0. Trial D's floorplan was closed later (run record r07).

The scripts of trial D are kept as ``runs/r05_trial_d.patch``, the difference
from commit ``30dcba0`` written by ``git diff`` (``git apply`` on that commit
gives them). The other trials differ from it as the table says.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan and placement
     - Rows, placed
     - Tree stage setup, hold (ns)
     - Global route overflow
     - After routing
   * - A
     - read ports to the core edge, middle row writing to its own band,
       one-row strips, generator in the south strip; padding 1, density 0.90
     - 56.2%, 72.0% (regions 67.2 to 77.3%)
     - +0.714, +0.102; bank tree 4.46 ns late at the tree stage
     - 13,599 (met3 8,614), tightest 136%, no edge short of tracks
     - 0 router violations; -0.869 ns extracted; the ECO stage of then made
       it -1.421 and -2.048 ns
   * - B
     - A with rows in the south entry, padding 0, density 0.85
     - 56.3%, 70.6% (regions 65.1 to 75.1%)
     - +0.902, +0.100; bank tree 3.94 ns
     - 15,029, 637 edges short of tracks, global routing stopped
     - not routed
   * - C
     - read ports to the bands (two-row strips, 420 pin buffers), rows in the
       south entry open to the placer; padding 1, density 0.90
     - 56.2%
     - +0.848, +0.104
     - 8,010, then 381 edges short in the entry rows after repair, stopped
     - not routed
   * - D
     - C with the entry rows kept for the clock generator and trunks
     - 56.2%
     - +0.718, +0.101; bank tree 4.07 ns at the tree stage
     - 11,504 (met3 7,450), tightest 136%, no edge short of tracks
     - 0 router violations, 0 antenna faults; -0.231 ns extracted, -0.015 ns
       after the ECO stage; insertion 4.067 ns (stat), skew 0.38 ns
   * - E
     - D with the optimizer giving spare slack back as area
     - 56.2%, 71.9% (north east end 79.2%)
     - +0.297, +0.102
     - 10,146, no edge short of tracks
     - not routed (timing spent)
   * - F
     - D with the clock generator at the band end of the south entry
     - 56.2%
     - +0.796, +0.296; bank tree 4.48 ns, ``clk_core`` 0.31 ns to the
       generator
     - stopped before routing
     - not routed
   * - G
     - D with the south entry in the west one of the two middle gaps
     - 56.2%
     - +0.655, +0.269; bank tree 4.17 ns, statistics tree 4.30 ns
     - stopped before routing
     - not routed

Causes
------

The rows at 56% leave the placed logic at about 72% of the rows (70.6% to
72.0% measured), where the floorplan of ``5cb57cd`` stands at 48%, and the
bands between the macro rows are about 160 um high instead of 200 um. The
wiring is the same (6.07 m at global route in trial A against 5.88 m), so the
east-west tracks of the bands run short: the overflow is mostly horizontal,
on met3 (7,450 of 11,504 tracks in trial D), in the middle third of both
bands where the queues of banks 0 and 2 stand::

   [INFO GRT-9011] Tightest area (1035.0, 579.6) (1062.6, 607.2) um: 136% of what detailed routing can fill; 12.2% of the die is above 100%.

Padding and density set how much room the placer has to spread it. With one
site of padding the cells fill 90% of the free area (``Minimum Feasible
Density 0.9045``), and without it (trial B) the overflow rose to 15,029 with
637 edges short of tracks. Rows in the south entry that the placer may fill
(trial C) became the tightest spot (167%, 381 edges short after repair), and
giving spare slack back as area (trial E) took only 11,000 um2 off the
108,000 um2 that timing-driven placement adds.

With the read ports toward the core edge (trial A), 320 read data wires enter
the bands through the eight edge-row gaps and run along them, and the
overflow (13,599) was higher than with the same placement settings and the
read ports toward the bands (trial D, 11,504). Turned toward the bands (trials C and D), the
write ports face the core edge and 420 pin buffers stand in two-row strips.

The clock trees start from a generator beside the ``clk_core`` pin, in the
edge channel. Where the trunk rises through a gap without rows (trial A) the
bank tree came out 4.46 ns late at the tree stage. Rows in the south entry
kept for the trunks (trials B and D) brought it to 3.94 and 4.07 ns. Moving
the generator up to the band (F) put 440 um of unbuffered wire on the
``clk_core`` pin (0.31 ns before the generator), and the west entry (G)
lengthened the bank and statistics trunks. The routed trial D ended 0.067 ns
over the insertion limit on the statistics tree:

.. code-block:: text

   tree   clock       sinks      min     mean      max     skew
   core   clk_core     3975    3.761    3.873    3.958    0.197
   bank   clk_bank     2919    3.621    3.879    4.001    0.380
   FAIL tree bank: insertion 4.001 ns over 4.000
   stat   clk_stat     2260    3.720    4.024    4.067    0.348
   FAIL tree stat: insertion 4.067 ns over 4.000

Routing and the ECO stage
-------------------------

Trials A and D routed with no router violation and no antenna fault after
one or two rounds of the sign-off antenna scan (6 and 2 pins in A, 4 and 1 in
D), and every supply pin of D's final layout is on the grid (513,502
checked). The global-route timing was far worse than the extracted one (A:
-2.61 ns at global route, -0.87 ns extracted), since the overflowed nets are
estimated on detours.

The first ECO stage repaired setup with buffers and slew with
``repair_design``. On trial A's full rows a slew buffer was legalized far
from its net, and the worst slack fell from -0.869 to -1.421 ns (then to
-2.048 ns with sizing alone for setup, since the slew buffers stayed). The
stage now repairs setup by sizing and pin swaps only and keeps no round that
lowers the worst slack. On trial D it resized 16 cells and took the worst
setup slack from -0.231 to -0.014 ns (final stage -0.015 ns, TNS -0.020 ns).
A setup margin of 0.1 ns in the same stage ended at -0.105 ns.

Pictures
--------

The placement and congestion pictures below were drawn later by
``make stage-pictures`` (``scripts/stage_pictures.tcl`` and
``scripts/stage_pictures.py``) from each trial's tree-stage database, with
global routing run again at the route stage's settings. The router gave again
the overflow of the table for trials B to E (15,029, 8,010, 11,504 and
10,146 tracks), and 11,654 and 11,416 tracks for F and G. Trial A's
tree-stage database was overwritten by trial B's, so its pictures are drawn
from its route-stage database with the wires removed: that layout holds the
route stage's repairs (74,557 cells against 67,669 in trial B), and its
global routing overflows 16,548 tracks, which is not comparable with the
table. Cells without a name from the RTL take the unit of their neighbours.
The pictures of release 1.0 (2,648 tracks) are given for comparison.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Congestion
   * - A (route stage)
     - .. image:: pictures/r05_trial_a_route_stage_place.png
     - .. image:: pictures/r05_trial_a_route_stage_congestion.png
   * - B
     - .. image:: pictures/r05_trial_b_place.png
     - .. image:: pictures/r05_trial_b_congestion.png
   * - C
     - .. image:: pictures/r05_trial_c_place.png
     - .. image:: pictures/r05_trial_c_congestion.png
   * - D
     - .. image:: pictures/r05_trial_d_place.png
     - .. image:: pictures/r05_trial_d_congestion.png
   * - E
     - .. image:: pictures/r05_trial_e_place.png
     - .. image:: pictures/r05_trial_e_congestion.png
   * - F
     - .. image:: pictures/r05_trial_f_place.png
     - .. image:: pictures/r05_trial_f_congestion.png
   * - G
     - .. image:: pictures/r05_trial_g_place.png
     - .. image:: pictures/r05_trial_g_congestion.png
   * - Release 1.0
     - .. image:: pictures/r05_release_1_0_place.png
     - .. image:: pictures/r05_release_1_0_congestion.png

What was not run
----------------

No trial reached sign-off, the scan and four-state simulations or the
floorplan check after placement except where the table gives a figure. Trial
D's place and tree stage folders were overwritten by a later change before its
clock report was taken, so its flow checks were not run on a complete set of
stage logs; its clock report and final-stage checks were run on its final
database. The three well-founded floorplans (A, C, D) missed, so the outline
goal and the starting utilization stay in ``signoff/pending`` with trial D's
figures.
