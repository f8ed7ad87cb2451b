Runs
====

One row per run that decided something. Slack is the worst setup slack at
ss_100C_1v60 on ``clk_core`` unless the row says otherwise, hold is at
ff_n40C_1v95, and a sign-off row gives sign-off's worst over both modes and
all corners. Overflow is the global route's, in tracks over the capacity that
the 20% layer adjustment leaves. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - first synthesis
     - ``0dc782c``
     - synthesis
     - -2.96
     - -3,113
     - 
     - 
     - 
     - 0.519
     - r01_first_synthesis
   * - first placement
     - ``3bdfdf7``
     - placement
     - -1.49
     - -448
     - 
     - 285 (trial route)
     - 
     - 0.69
     - r02_placement_margin
   * - margin 1.5 ns
     - ``c7573bc``
     - placement
     - -0.94
     - -90
     - 
     - 
     - 
     - 0.68
     - r02_placement_margin
   * - margin 3.0 ns
     - ``c7573bc``
     - placement
     - -1.35
     - -273
     - 
     - 
     - 
     - 0.69
     - r02_placement_margin
   * - setup repair at placement
     - ``5ffa8d6``
     - placement
     - +1.04
     - 0
     - 
     - 
     - 
     - 0.68
     - r02_placement_margin
   * - clock trees and routing, first sign-off
     - ``093f031``
     - sign-off, all checks
     - +0.536
     - 0
     - -0.004 (shift)
     - 1,575 tracks
     - 1 (npc.2)
     - 0.688
     - r03_first_signoff
   * - make signoff, clean checkout
     - ``083bd41``
     - sign-off, all checks
     - +0.335
     - 0
     - +0.101
     - 2,949 tracks
     - 1 (npc.2)
     - 0.717
     - r03_first_signoff
   * - make signoff, clean checkout
     - ``5cb57cd``
     - sign-off, all checks, SIGNOFF PASS
     - +0.292
     - 0
     - +0.064
     - 2,377 tracks
     - 0
     - 0.706
     - r04_signoff
   * - outline trial A
     - trial on ``30dcba0``
     - detailed route, final
     - -0.869 (extracted)
     - -96.4
     - +0.147
     - 13,599 tracks
     - 0
     - 0.675 (placed)
     - r05_outline_trials
   * - outline trial B
     - trial on ``30dcba0``
     - global route (stopped)
     - +0.902 (tree stage)
     - 0
     - +0.100
     - 15,029 tracks
     - 
     - 0.661 (placed)
     - r05_outline_trials
   * - outline trial C
     - trial on ``30dcba0``
     - global route after repair (stopped)
     - +0.848 (tree stage)
     - 0
     - +0.104
     - 8,010 tracks
     - 
     - 
     - r05_outline_trials
   * - outline trial D
     - trial on ``30dcba0``, ``runs/r05_trial_d.patch``
     - final, ECO
     - -0.015
     - -0.020
     - +0.116
     - 11,504 tracks
     - 0
     - 
     - r05_outline_trials
   * - outline trial E
     - trial on ``30dcba0``
     - global route
     - +0.297 (tree stage)
     - 0
     - +0.102
     - 10,146 tracks
     - 
     - 0.674 (placed)
     - r05_outline_trials
   * - outline trial F
     - trial on ``30dcba0``
     - clock tree (stopped)
     - +0.796 (tree stage)
     - 0
     - +0.103
     - 
     - 
     - 
     - r05_outline_trials
   * - outline trial G
     - trial on ``30dcba0``
     - clock tree (stopped)
     - +0.655 (tree stage)
     - 0
     - +0.103
     - 
     - 
     - 
     - r05_outline_trials
   * - make signoff, clean checkout, release 1.0
     - ``30dcba0``
     - sign-off, all checks, SIGNOFF OPEN (outline goal)
     - +0.292
     - 0
     - +0.064
     - 2,377 tracks
     - 0
     - 0.706
     - r06_release
   * - outline trial H1
     - trial D's scripts on ``2d4ee8f``
     - final, ECO
     - +0.016
     - 0
     - +0.142
     - 10,579 tracks (last pass)
     - 0
     - 
     - r07_outline_closure
   * - outline trial H2
     - trial D's scripts on ``2d4ee8f``
     - final, ECO, sign-off (FAIL: clocks, electrical)
     - +0.076
     - 0
     - +0.156
     - 10,928 tracks
     - 0
     - 
     - r07_outline_closure
   * - outline trial H3
     - trial D's scripts on ``2d4ee8f``
     - clock tree (stopped)
     - +0.540 (tree stage)
     - 0
     - 
     - 
     - 
     - 
     - r07_outline_closure
   * - outline trial H4
     - trial D's scripts on ``2d4ee8f``
     - placement (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - r07_outline_closure
   * - outline trial H5
     - trial D's scripts on ``2d4ee8f``
     - final, ECO, sign-off (FAIL: clock slew)
     - +0.051
     - 0
     - 
     - 10,527 tracks
     - 0
     - 
     - r07_outline_closure
   * - outline trial H6
     - trial D's scripts on ``2d4ee8f``
     - final, ECO, sign-off (FAIL: clock slew)
     - +0.050
     - 0
     - +0.124
     - 10,762 tracks
     - 0
     - 
     - r07_outline_closure
   * - outline trial H7
     - ``316f5ae``
     - final, ECO
     - +0.208
     - 0
     - +0.155
     - 10,688 tracks
     - 0
     - 
     - r07_outline_closure
   * - make signoff, clean checkout, release 1.1
     - ``316f5ae``
     - sign-off, all checks, SIGNOFF PASS
     - +0.294
     - 0
     - +0.146
     - 10,688 tracks
     - 0
     - 0.698
     - r08_release_1_1
   * - release 1.2 trial, engine pipeline gated
     - RTL of ``deede03``
     - tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - r10_power_recovery (G1: latest tap 4.64 ns)
   * - release 1.2 trial, 0.90 density
     - RTL of ``deede03``, engine gate removed
     - final, ECO
     - +0.282
     - 0
     - 
     - 7,584 tracks
     - 0
     - 
     - r10_power_recovery
   * - release 1.2 trial, 0.80 density, west cap
     - ``2bffeab`` flow, 50 routing rounds
     - final, ECO, sign-off (FAIL: clock slew at tt)
     - +0.352
     - 0
     - +0.137
     - 6,582 tracks
     - 0
     - 0.689
     - r10_power_recovery
   * - make signoff, clean checkout
     - ``5f54a68``
     - hand-off (FAIL: Liberty check, 0.044 ns)
     - 
     - 
     - 
     - 5,969 tracks
     - 0
     - 
     - r11_release_1_2
   * - make signoff, clean checkout, release 1.2
     - ``f9cd95f``
     - sign-off, all checks, SIGNOFF PASS
     - +0.474
     - 0
     - +0.125
     - 5,969 tracks
     - 0
     - 0.694
     - r11_release_1_2

   * - leaf gate copies L1 to L4
     - ``runs/r12_leaf_gate_copies.patch`` on ``1377ffb``
     - tree stage, placement estimate (insertion 3.915 to 4.008 ns, gate-enable skew -0.638 ns at best)
     - 
     - 
     - 
     - 
     - 
     - 
     - r12_gate_enable_skew
   * - entry clusters 1a to 1c, placer repair, 15% adjustment, entry fences
     - trials on ``1377ffb``
     - placement and tree stage (fences stopped in global placement)
     - 
     - 
     - 
     - 5,456 to 195,020 tracks
     - 
     - 
     - r13_routing_room
   * - spare cells, the builder's full cell list
     - ``80656ac``
     - final (insertion 4.069 ns, over the limit)
     - +0.321
     - 0
     - +0.127
     - 5,790 tracks
     - 0
     - 
     - r14_release_1_3
   * - make signoff, strong clock cells
     - ``a64672b``
     - sign-off, every check but the record; setup under release 1.1's
     - +0.285
     - 0
     - +0.144
     - 10,503 tracks
     - 0
     - 0.709
     - r14_release_1_3
   * - make signoff, clean checkout, release 1.3
     - ``7ee81f3``
     - sign-off, all checks, SIGNOFF PASS
     - +0.522
     - 0
     - +0.144
     - 10,503 tracks
     - 0
     - 0.709
     - r14_release_1_3
   * - revision 1, first plan (set terms on a21oi_1)
     - (uncommitted)
     - revision final (flow timing); setup missed into the flag
     - -0.754 (``clk_stat``)
     - -0.754
     - +0.145 (flow)
     - 10,503 tracks (base)
     - 0
     - 0.709
     - r15_revision_1
   * - revision 1, wrong carry tap (shared pattern biases)
     - (uncommitted)
     - sign-off partial; equiv and rtl failed, electrical failed
     - +0.522
     - 0
     - +0.123
     - 10,503 tracks (base)
     - 0
     - 0.709
     - r15_revision_1
   * - revision 1, touched nets routed in full
     - (uncommitted)
     - sign-off partial; electrical and slack passed, hold under +0.125
     - +0.522
     - 0
     - +0.122
     - 10,503 tracks (base)
     - 0
     - 0.709
     - r15_revision_1
   * - revision 1, nets that gain a pin keep their wiring
     - ``ddde90f``
     - sign-off partial: equiv, rtl, frozen, slack, electrical, clocks, routing, antenna pass
     - +0.522
     - 0
     - +0.134
     - 10,503 tracks (base)
     - 0
     - 0.709
     - r15_revision_1
   * - trial fix at group g028
     - ``ce76be1``
     - scratch route with 5 opens; frozen passed
     - 
     - 
     - 
     - 10,503 tracks (base)
     - 0
     - 0.709
     - r15_revision_1
   * - make signoff, clean checkout, release 1.4
     - ``ce76be1``
     - sign-off, all checks, SIGNOFF PASS
     - +0.522
     - 0
     - +0.134
     - 10,503 tracks (base)
     - 0
     - 0.709
     - r15_revision_1
   * - gate copies at the leaves, candidate R5 (release 1.3's placement)
     - (uncommitted, ``runs/r16_gate_copies.patch``)
     - sign-off partial: slack, electrical, clocks pass; insertion over 4.0 ns
     - +0.378
     - 0
     - +0.137
     - not read
     - 0
     - not read
     - r16_release_2_0
   * - release 1.4's tree on release 2.0's placement
     - (uncommitted)
     - final; bank tree at 4.047 ns
     - not read
     - 
     - 
     - 13,647 tracks
     - 0
     - 0.719
     - r16_release_2_0
   * - trunk segments of 1,400 um
     - (uncommitted)
     - final; bank tree spread 0.653 ns
     - not read
     - 
     - 
     - not read
     - 0
     - not read
     - r16_release_2_0
   * - make signoff, clean checkout, release 2.0
     - ``9f51995``
     - sign-off, all checks, SIGNOFF PASS
     - +0.464
     - 0
     - +0.143
     - 13,224 tracks
     - 0
     - 0.719
     - r16_release_2_0
   * - trial fixes at g056, g028 and g037
     - ``9f51995``
     - scratch routes with 52, 48 and 0 violations; frozen passed
     - 
     - 
     - 
     - 13,224 tracks (base)
     - 0
     - 0.719
     - r16_release_2_0
   * - clock report on sign-off's parasitics, release 2.0's layout
     - ``a23e42e``
     - clock report; bank tree 4.073 ns, FAIL
     - not read
     - 
     - 
     - 13,224 tracks
     - 0
     - 0.719
     - r17_release_2_1
   * - candidate C: root cells, split nodes, trunks at twice the width and spacing
     - (uncommitted)
     - final; core tree 3.981 ns, spread 0.694 ns
     - +0.104 (flow)
     - 0
     - +0.158 (flow)
     - 16,309 tracks
     - 0
     - not read
     - r17_release_2_1
   * - candidate D: C and the clkbuf_2 core delay cell
     - (uncommitted)
     - final; core tree spread 0.716 ns
     - +0.132 (flow)
     - 0
     - +0.115 (flow)
     - not read
     - 0
     - not read
     - r17_release_2_1
   * - candidate F: D and Z-shaped trunk runs
     - (uncommitted)
     - final; core tree spread 0.641 ns
     - -0.784 (flow)
     - -0.921
     - +0.135 (flow)
     - 16,521 tracks
     - 0
     - not read
     - r17_release_2_1
   * - candidate H2: F and setup repaired to 0.3 ns on the global routes
     - (uncommitted)
     - final; core tree spread 0.672 ns
     - +0.288 (flow)
     - 0
     - +0.131 (flow)
     - 16,521 tracks
     - 0
     - not read
     - r17_release_2_1
   * - candidate K: trunks routed first, route offsets, default wiring rule
     - (uncommitted)
     - final; every clock report passes; sign-off slack, clocks, electrical pass
     - +0.304
     - 0
     - +0.047
     - 14,197 tracks
     - 0
     - not read
     - r17_release_2_1
   * - candidate K2: K with the statistics flop's dfrtp_1 and hold repaired to 0.2 ns
     - ``0a9e88c``
     - final; sign-off slack passes
     - +0.419
     - 0
     - +0.209
     - 13,958 tracks
     - 0
     - not read
     - r17_release_2_1
   * - gate copies G on candidate F's tree
     - (uncommitted, ``runs/r16_gate_copies.patch``)
     - final; trees 4.003 to 4.162 ns
     - -1.666 (flow)
     - -1.666
     - +0.114 (flow)
     - 18,830 tracks
     - 0
     - not read
     - r17_release_2_1
   * - gate copies G2 on candidate K's tree
     - (uncommitted, ``runs/r16_gate_copies.patch``)
     - final; trees 3.847 to 4.093 ns, 4.170 ns in shift
     - +0.351 (flow)
     - 0
     - +0.124 (flow)
     - 15,780 tracks
     - 0
     - not read
     - r17_release_2_1
   * - make signoff, clean checkout, first build of release 2.1
     - ``0a9e88c``
     - sign-off, DRC failed: one met3 hole (m3.7); the other checks passed
     - not read
     - 
     - 
     - 13,958 tracks
     - 1 (deck)
     - not read
     - r17_release_2_1
   * - make signoff, clean checkout, release 2.1
     - ``1939e85``
     - sign-off, all checks, SIGNOFF PASS
     - +0.466
     - 0
     - +0.209
     - 13,958 tracks
     - 0
     - 0.719
     - r17_release_2_1
   * - trial fixes at the groups that make trial picks
     - ``1939e85``
     - scratch routes: g037 clean, g029 29 violations, g056 no access point to a spare pin; frozen passed at g037 and g029
     - 
     - 
     - 
     - 13,958 tracks (base)
     - 0
     - 0.719
     - r17_release_2_1
   * - grade 111.1 MHz (``clk_core`` 9.0 ns), release 2.1 with ``runs/r18_grade_111.patch``
     - ``8aecd55``
     - final database, sign-off's parasitics and clock report; the ECO stage stopped in round 2 (1,970 router violations, antenna scan) and passed on the route stage's layout with no rounds; clock report failed (bank insertion 4.159 ns, clock-pin slew 136.2 ps at tt)
     - -1.195
     - -115.0
     - +0.065
     - 14,456 tracks (18,639 after the route stage's repair)
     - 0
     - 0.732
     - r18_grade_111
   * - grade 111.1 MHz, ECO round 1 of the run above
     - ``8aecd55``
     - ECO stage, round 1 routed clean; flow's extraction
     - -3.192
     - -952.2
     - 
     - 
     - 0
     - 
     - r18_grade_111
   * - release 2.1 layout timed at the 111.1 MHz grade
     - ``1939e85``
     - timing only, on the release build's sign-off parasitics
     - -0.506
     - -89.9
     - +0.209
     - 13,958 tracks
     - 0
     - 0.719
     - r18_grade_111
   * - range engine change, first layouts
     - ``896df09``, ``334c46b``, ``a5fb015``
     - route stage: the antenna rounds left 2, 1 and 1 pins over sign-off's rule
     - 
     - 
     - 
     - 11,681 tracks
     - 0
     - 
     - r20_jump_inside_gap
   * - range engine change, antenna buffers swapped
     - ``2a927dd``
     - final database; clock report failed (statistics tree 4.004 ns at ss); ``signoff run`` on it passed 29 checks and failed only the record of release 2.1
     - +0.364
     - 0
     - +0.210
     - 11,681 tracks
     - 0
     - 0.729
     - r20_jump_inside_gap
   * - leaf drivers under late gates resized in the ECO stage
     - ``c1a5950``
     - final database; clock report failed (statistics tree 4.013 ns at ss)
     - +0.350 (flow)
     - 0
     - 
     - 11,681 tracks
     - 0
     - 
     - r20_jump_inside_gap
   * - tree builder with inverters alone, make signoff on a build that held the earlier stages
     - ``0ce4ba5``
     - sign-off, all checks, SIGNOFF PASS
     - +0.368
     - 0
     - +0.210
     - 11,600 tracks
     - 0
     - 0.731
     - r20_jump_inside_gap
   * - make signoff, clean checkout, release 2.2
     - ``a18df76``
     - sign-off, all checks, SIGNOFF PASS; the same final DEF as the build of ``0ce4ba5``
     - +0.368
     - 0
     - +0.210
     - 11,600 tracks
     - 0
     - 0.731
     - r20_jump_inside_gap
   * - trial fixes at the groups that make trial picks
     - ``0ce4ba5`` (the layout of ``a18df76``)
     - scratch routes: g025 clean, g029 5 violations, g055 63 violations; frozen passed at all three
     - 
     - 
     - 
     - 11,600 tracks (base)
     - 0
     - 0.731
     - r20_jump_inside_gap

CI run time
-----------

CI runs the test command of the README on every landing, against an aim of
30 minutes. The times below are for landings that changed the flow: a run of
``.ci/run`` on a clean clone with an empty ``HOME``, or the time that the
landing's own CI reported.

.. list-table::
   :header-rows: 1

   * - Landing
     - Flow change
     - CI run time
   * - ``6b630d9`` (run record r04)
     - antenna scan in the route stage, pin strips, repair margins, padding
     - 753 s (clean clone), 783 s (landing)
   * - ``b80450b`` (run records r05, r06)
     - ECO stage between routing and the final database, hand-off folder and
       Liberty check (outside CI), floorplan check of the outline
     - 845 s (clean clone); 775 s at ``9634819``, the release documents on top
   * - ``c6cae3a`` (run records r07, r08)
     - the outline floorplan, clock trees and ECO rounds of release 1.1, and
       the floorplan check on the power-grid stage's DEF
     - 832 s (clean clone, 9 of 9 steps passed; the flow to the final
       database 448 s)
   * - ``7c20558`` (run records r10, r11)
     - the clock gates, placement density, global routing rounds and port
       buffers of release 1.2, and the equivalence job with the gate copies
       joined
     - 967 s (clean clone, 9 of 9 steps passed; the flow to the final
       database 535 s). The clean clone of ``0333059`` before it failed
       the equivalence step after 926 s (no answer), in 2,053 s in all
   * - ``7ee81f3`` (run records r12 to r14)
     - the spare cells, the room report of the route stage, the tree
       builder's cell list, the ECO setup margin and the spare rule in the
       floorplan check
     - 857 s (clean clone, 9 of 9 steps passed; the flow to the final
       database 450 s); 878 s at ``165d1ab``, the release documents on top,
       9 of 9 steps passed with the same final DEF
   * - ``ce76be1`` (run record r15)
     - the revision's stages (source patches, synthesis of the new RTL,
       mapping, rewiring, scratch route, final layout), the base check and
       the mask report
     - 1,147 s (clean clone, 11 of 11 steps passed; the base flow, base
       check and revision stages 549 s, the mask report 214 s); its patched
       DEF and netlist equal the release build's; 1,094 s at ``21bdae4``,
       the release documents on top, 11 of 11 steps passed
   * - ``9f51995`` (run record r16)
     - the spare tie nets routed first and the blockage over the spares in
       the route stage, the east end cap and scan enable fan-out at
       placement, trunk segments of 1,400 um and single pad rounds, the
       fourth antenna round, and the steps of release 1.4's revision gone
     - 1,326 s (clean clone, 9 of 9 steps passed; the flow to the final
       database 927 s); 1,228 s at ``1b17d33``, the release documents on
       top, 9 of 9 steps passed with the same final DEF
   * - ``37aaab2`` (run record r17)
     - sign-off's parasitics for the reports and views, the clock roots,
       split nodes, runs through the gaps, route offsets and trunks routed
       first, setup margin 0.3 ns on the global routes, hold margin 0.2 ns in
       the ECO stage, the technology LEF copy with a minimum hole area
     - 1,268 s (clean clone, 8 of 9 steps passed; the flow to the final
       database 866 s, the same final DEF as the release build); the
       equivalence step stopped in its netlist preparation on a cloned
       enable gate, mended at ``32deac0``; 1,294 s at ``aaa205b``, the
       release documents on top, 9 of 9 steps passed with the same final DEF
   * - ``31c68b8`` (run records r18, r19)
     - the bench at any core period with its new runs, the grade's design
       file and make targets, no change to the flow
     - 1,415 s (clean clone, 9 of 9 steps passed; the bench step 376 s, the
       flow to the final database 945 s, the same final DEF as release 2.1);
       1,499 s at ``94434a6`` before the fourth draw's runs, 9 of 9 steps
       passed
   * - ``a8348ad`` (run record r20)
     - the range engine change, the antenna rounds' ``buf_8`` swap, the tree
       builder with inverters alone, release 2.2's record
     - 2,021 s (clean clone, empty ``HOME``, 9 of 9 steps passed; the bench
       step 511 s, the flow to the final database 1,317 s, the same final DEF
       as the release build), while a sign-off run with ``-j 4`` and a
       gate-level run shared the 15 cores
