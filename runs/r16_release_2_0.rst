r16: release 2.0, a revision of every layer
===========================================

Release 2.0 takes release 1.4's metal fix into the sources and changes every
layer: the saturation flag becomes an ordinary register, the base keeps met1
and met2 over its spare cells free for later fixes, and the clock gate
enables were tried once more at the leaves. The layout is that of commit
``9f51995``. The plan was reviewed before layout (*Benguela-SGA design
review*, V1 to V6).

Sources
-------

The specification and interface changed first (``STATUS`` reads
0x0000_2041 with four banks, ``REVISION`` 2), then the reference model, the
testbench and the RTL, each in commits of their own. ``eco/rev1`` left main.
The flag keeps release 1.4's behaviour in every row of the interface, the
row of ``hresetn`` during a ``STATUS`` read included. Synthesis keeps it as
``u_stats.saturated$_DFFE_PP0P_``, the scan swap makes it an ``sdfrtp``, and
the stitch by location put it on chain 3 at position 735 of 1,129 from
``scan_in[3]`` (traced in the routed netlist). The scan shift simulation
passed every chain.

The bench took release 1.4's patch as it was. Expectations changed only
where a ``STATUS`` read carries ``REVISION``:

.. list-table:: Changed lines of the bench (commit ``9a54bab``)
   :header-rows: 1

   * - Place
     - Change
   * - ``tb/sga_tb.sv`` lines 510, 1373, 1415, 1522 (the model's ``STATUS``,
       ``check_status``, the saturation sweep, the status reset sweep)
     - ``32'h1000`` to ``32'h2000``
   * - ``tb/sga_tb.sv`` lines 1377, 1378 (the revision field and its message)
     - 1 to 2
   * - ``tb/sga_tb.sv`` line 1639 (``hresetn`` keeps the flag)
     - ``32'h1002`` to ``32'h2002``
   * - ``tests/test_model.py`` lines 280, 283, 295, 301, 318, 323, 334, 345,
       352, 426; 282, 300, 311, 322, 332, 343; 284, 449
     - ``0x1041``, ``0x1043`` and ``0x1021`` to ``0x2041``, ``0x2043`` and
       ``0x2021``
   * - ``tests/cases/directed_read_clear.case`` line 14 and 12 lines of
       ``directed_saturation_flag.case``, written again by
       ``model/gen_cases.py``
     - ``0000104x`` to ``0000204x``

A new test (commit ``313c528``) reads ``STATUS`` after ``hresetn`` alone
(flag clear and flag set), ``rst_n`` alone and both resets together, either
released first, each at its minimum length in traffic, from the first
``hclk`` cycle after the reset, and checks every field of the first OKAY
read. It runs in both ``+test=resets`` runs, so sign-off's ``bench`` and
``gatesim`` run it on the RTL and on both netlists. A copy of the RTL with
``REVISION`` 1 failed it (13 checks), and so did one whose flag ``rst_n``
does not clear (3 checks, which no earlier test caught).

Coverage is 99.2% of lines and 98.4% of branches. Sign-off's mutant draw
caught 30 of 30 and 17 of 20 control mutants; its survivors are 91, 107 and
109 of release 1.4, whose modules have not changed, and ``make
mutant-proofs`` was not run again. A draw with ``--seed 2``, run while the
bench was written, caught 23 of 30, under the 85% bar. Its survivors are
listed as open work: the statistics reset synchronizer's first stage stuck
at one (9), the engines' sweep-done term stuck at one (10), a queue's newest
entry term (20), a queue's entry count without reset (22), the capture of
``available_sync`` inverted (26), the slave's idle term in its request load
(28) and its clear term stuck at one (30).

Placement
---------

Release 2.0's netlist (57,382 cells) broke two checks of ``make check`` at
placement: a net of the scan enable tree with 85 loads, over 64, and the
south east end at 78.4%, over 78%. A maximum fan-out of 64 on the design now
bounds the tree that repair builds (at most 44 loads a net). A density cap
over both east ends fixes the other:

.. list-table:: Regions at placement (``make check``)
   :header-rows: 1

   * - Cap over the east ends
     - West zone
     - South band
     - South east end
     - North band
     - North east end
   * - none
     - 61.9%
     - 74.8%
     - 78.4%
     - 75.7%
     - 77.9%
   * - 0.94
     - 63.2%
     - 76.8%
     - 75.1%
     - 77.6%
     - 75.3%
   * - 0.96
     - 62.1%
     - 77.6%
     - 76.4%
     - 76.7%
     - 77.1%
   * - south end alone, 0.97
     - 62.3%
     - 75.3%
     - 76.9%
     - 76.0%
     - 79.0%
   * - 0.97 (release)
     - 60.6%
     - 75.6%
     - 77.4%
     - 77.1%
     - 76.6%

With 0.94 the route stage, spare blockage included, stopped with 124 gcell
edges short of tracks in the queue areas of the south band, where the cap
had moved the ends' cells. At the tree stage the release's regions read
63.1, 77.3, 78.5, 79.1 and 77.9% (release 1.3's tree stage: 62.6, 76.5,
79.3, 77.8 and 77.8%).

Spare pin access
----------------

In release 1.4's trial at group g028 the router reached none of the group's
li1 input pins through the base's met1 above them. The route stage now keeps
met1 and met2 over the spare cells free of the base's wiring:

1. The tie nets are routed alone on met1 and met2, every other net set aside
   as special for the while (5,282 um of wire on release 1.3's tree
   database, no violation).
2. Each tie net's wiring is held as special wiring, and an obstruction on
   met1 and met2 covers each row of every group from its first spare cell
   to its last, between the rails, with openings 0.3 um around the tie
   wiring, around the spare cells' met1 pins (the flop's ``RESET_B``) and
   around every other cell with signal pins in the row. Placement
   blockages close the free sites between spare cells while it stands, so
   that no repair or antenna cell lands there.
3. Global route, the spare room report, repair, detailed route and the
   antenna repair run as before. The placement check runs with the
   blockage and the held ties lifted for a moment, because it reads the held
   ties as shutting the spare pins off.
4. The blockage is removed and the ties get their wiring back as ordinary
   routed nets. The stage checks the whole layout again and stops on any
   router violation or wiring fault.

.. list-table:: Route stage on release 1.3's tree database, before and after
   :header-rows: 1

   * - Figure
     - Stage of release 1.4
     - With the spare blockage
   * - Global route overflow
     - 10,503 tracks
     - 7,156 tracks
   * - Wire
     - 4,190,524 um
     - 4,213,233 um (+0.54%)
   * - Router violations, wiring and antenna faults
     - 0, 0, 0
     - 0, 0, 0
   * - Route stage time (4 threads)
     - 3 min 41 s
     - 5 min 21 s
   * - Groups with other nets' met1 over a spare pin
     - 74 of 81
     - 1 of 81
   * - Mean share of pin area under other nets, met1 and met2
     - 10.4%, 12.0%
     - 0.0%, 0.4%

The overflow moves between 5,456 and 13,353 tracks with small changes of
placement (run record r13), so the blockage shows no cost that can be told
from that spread. The spare room report now leaves out the blocked layers,
so its count of groups at 100% or more is on met3 and met4 alone.

Steps that failed on the way: a blockage of met1 alone left the g028 trial
with 23 violations against the base's met2, however long it routed; one base
net for each free input (21 nets) left 186 shorts at g028, so the trials
feed the free inputs from three nearby base nets in turn; the placement check
failed while the ties were held; a blockage to the row edge left a hold
buffer's input with no access point; and the ECO stage left a met1 loop on a
queue reset net, which ``finish_route`` in each of its rounds now opens. The
ECO stage runs after the blockage is lifted, so its incremental routes can
still cross a few spare pins (on release 1.3's tree database, 1 group on met1
and 12 on met2, at most 5.4% of a group's pin area).

Trials on the release base
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-access`` on the release layout finds other nets' met1 over a
spare pin in 16 of the 81 groups, the most at g028 (8.3% of its pin area on
met1, 6.3% on met2), all laid by the ECO stage after the blockage was lifted.
``make trial`` picked g056 (127.3% on met3, the fullest), g028 (the most
metal over its pins, 118.2%) and g037 (118.2%), in the north band's and the
south band's queue areas, and ran at 4 threads in a second clean build of
the same commit, whose final DEF equals the release build's.

.. list-table:: Trial fixes, 14 cells and 36 inputs each, 19 nets routed with every other net held
   :header-rows: 1

   * - Group
     - Router violations on the routed nets
     - Frozen check
     - Masks changed
   * - g056
     - 52
     - passed
     - ``mcon``, met1, ``via``, met2, ``via2``, met3, ``via3``, met4
   * - g028
     - 48
     - passed
     - the same
   * - g037
     - 0
     - passed
     - the same

Every violation at g056 and g028 lies between the tapped base nets and the
clock leaf that the trial flop takes (at g056, 15 between
``clknet_leaf_1_ctap_core_9_3_clk`` and ``net11651`` and 14 between that
leaf and ``_023217_``), and none names a trial net or a tie net, so every
spare pin and tie stub was reached. The tapped nets keep their wiring and
get a branch, and in gcells at 118 to 127% the branches found no room. A
variant that routed the tapped signal nets again in full, keeping only the
clock leaf's wiring, left 45 at g056 and was dropped. On release 1.3's tree
database the trials at g055, g027 and g061 had routed clean and g028 had
left 17, so the outcome at the fullest groups turns on the placement around
them. The ``spare_room`` row stays in ``signoff/pending`` with these figures.

Clock gate enables
------------------

Release 1.4's paths into the clock gate enables read -1.299 ns (histogram
gates), -1.151 ns (queue gates) and -0.688 ns (SRAM port gates) at ss. The
gates moved to the leaves as copies, with the scripts of run record r12's
trial L4 applied to the tree stage again and then changed run by run. The
scripts of the last candidate, R5, are kept as ``runs/r16_gate_copies.patch``
(``git diff`` of ``flow/cts.tcl`` from commit ``ad55f8a``). Each run below
ran the tree stage at 4 threads on release 1.3's placement and was judged by
the clock report's measures on the placement estimate, func at ss; the
candidates marked routed went on through ``make final`` and ``make
clock-report``.

.. list-table:: Tree stage, placement estimate, func at ss (ns; core, bank, statistics)
   :header-rows: 1

   * - Run
     - Change
     - Insertion
     - Spread
     - Gate-enable skew, queue, SRAM, histogram
     - Copies
   * - release 1.3
     - none
     - 3.646, 3.753, 3.761
     - 0.168, 0.285, 0.342
     - -1.232, -0.576, -1.073
     - 7
   * - L4
     - r12's scripts, every gated tap on the root
     - 3.818, 3.923, 3.990
     - 0.338, 0.459, 0.397
     - -0.667, -0.687, -0.200
     - 550
   * - X2
     - L4 with trunk segments of 1,400 um
     - 3.827, 3.952, 3.872
     - 0.351, 0.477, 0.353
     - -0.499, -0.602, -0.379
     - 570
   * - Y2
     - leaf cells kept, copies below them, SRAM taps 0.15 ns late
     - 4.037, 4.209, 4.228
     - not read
     - -0.500, -0.283, -0.274
     - 564
   * - Z1
     - gated taps with local trees of their own, leaves of 10 registers,
       one copy a leaf
     - 3.831, 3.956, 3.984
     - 0.390, 0.386, 0.465
     - -0.455, -0.509, -0.245
     - 645
   * - R1 (routed)
     - Z1 with rounds of single pads
     - 3.836, 3.979, 3.984
     - 0.345, 0.354, 0.463
     - -0.352, -0.436, -0.245
     - 645
   * - R2 (routed)
     - leaves of 8 registers within 50 um, segments of 1,800 um, SRAM taps
       0.05 ns late
     - 3.679, 3.801, 3.690
     - 0.335, 0.285, 0.310
     - -0.299, -0.518, -0.375
     - 830
   * - R3 (routed)
     - R2 with gated taps of 300 registers or more on the root
     - 3.689, 3.804, 3.697
     - 0.369, 0.288, 0.315
     - -0.388, -0.520, -0.375
     - 830
   * - R4 (routed)
     - segments of 1,400 um, SRAM taps 0.15 ns late, leaves of 8 within
       50 um
     - 3.809, 3.988, 3.984
     - 0.318, 0.363, 0.465
     - -0.346, -0.436, -0.271
     - 832
   * - R5 (routed)
     - R4 with leaves within 40 um
     - 3.796, 3.957, 3.952
     - 0.354, 0.327, 0.412
     - -0.391, -0.345, -0.262
     - 1,080

.. list-table:: Routed candidates, ``make clock-report``, func at ss (ns; core, bank, statistics)
   :header-rows: 1

   * - Run
     - Insertion
     - Spread
     - Gate-enable skew, queue, SRAM, histogram
     - Clock-pin slew at tt
   * - R1
     - 4.088, 4.196, 4.265
     - 0.445, 0.491, 0.450
     - -0.441, -0.529, -0.428
     - 269 ps at ss, over
   * - R2
     - 4.117, 3.952, 3.937
     - 0.616, 0.369, 0.392
     - -0.461, -0.767, -0.468
     - 129 ps
   * - R3
     - 4.170, 3.969, 3.986
     - 0.772, 0.405, 0.412
     - -0.743, -0.798, -0.477
     - not read
   * - R4
     - 4.039, 4.160, 4.220
     - 0.424, 0.450, 0.446
     - -0.416, -0.515, -0.385
     - 132 ps
   * - R5
     - 4.017, 4.077, 4.244
     - 0.421, 0.441, 0.492
     - -0.422, -0.457, -0.404
     - 129 ps

R5 is the best routed candidate. Every gate class is within 0.6 ns in func
and shift at ss and ff (the worst -0.457 ns, and -0.21 ns at ff), the
spread within each tree and the crossing skew (0.425 ns) are within 0.6 ns,
and sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on it
(setup +0.378 ns, hold +0.137 ns). The register behind its own queue gate
that launches that gate's enable (``free_count``) takes an early tap and a
copy of its own, which brought the queue class to -0.422 ns with no RTL
change.

It misses the rest of the target. Insertion ends at 4.017, 4.077 and
4.244 ns, over 4.0 ns on every tree. Each copy adds its own stage of about
0.45 ns at ss in series with its tap, the balance lifts every tree to its
latest tap, and routing added 0.12 to 0.48 ns over the estimate, where the
copies' trunks cross the congested queue areas (release 1.3's offsets
without copies: 0.155, 0.119 and 0.174 ns). The 1,080 copies also take about
24,300 um2 at the tree stage (every region 2 to 3 points fuller) and raise
the clock group's power at tt from 21.6 to 31.5 mW, which puts the func
workload at about 103 mW against 95.0 mW. Fewer, larger copies break the
130 ps clock-pin slew at tt (R1, with leaves of 10 registers, read 269 ps
at ss). The roots were left as they were: the divider flop's clock-to-output
(0.76 to 0.81 ns at ss) and the mux (0.46 to 0.50 ns) set where the divided
trees start, and a ``dfrtp_4`` divider flop made them later on release 2.0's
placement (bank 3.837, statistics 3.829 ns against 3.783 and 3.790 ns for
the latest taps on the estimate), as run record r07 had found.

Release 2.0 keeps the gates where release 1.4 had them, and
``clock_gate_enable_skew`` stays in ``signoff/pending`` with release 2.0's
figure, R5's as the best routed one, and this cause.

The released tree
~~~~~~~~~~~~~~~~~

The release keeps the tree stage of release 1.4 with two changes. On release
2.0's placement that stage left the bank tree at 4.047 ns routed: the two
divided trees' latest taps stood 7 ps apart before the root buffer, so the
tree that took it (bank) became the latest by the buffer's delay. A
``clkbuf_16`` in place of the root buffer's ``clkbuf_8`` moved the latest
tap by 1 ps, and a ``dfrtp_4`` divider flop made the divided trees later
(above). Trunk segments of 1,400 um in place of 1,000 um took the latest tap
from 4.004 to 3.879 ns on the estimate, but the routed bank tree then spread
0.653 ns, over 0.6 ns, because the pads at the taps came in rounds whose
guessed delay (0.5 ns a ``clkbuf_4``) left taps up to 0.47 ns short. Up to
three rounds of single pads closed that.

.. list-table:: Release 2.0's placement, routed, func at ss (ns; core, bank, statistics)
   :header-rows: 1

   * - Tree stage
     - Insertion
     - Skew within
     - Tap arrivals balanced (estimate)
   * - release 1.4's
     - 3.841, 4.047, 3.915
     - 0.322, 0.443, 0.234
     - 3.642 to 4.007
   * - 1,400 um segments
     - 3.728, 3.932, 3.754
     - 0.436, 0.653, 0.230
     - 3.408 to 3.882
   * - and rounds of single pads (release)
     - 3.834, 3.981, 3.811
     - 0.351, 0.481, 0.244
     - 3.577 to 3.880

.. list-table:: Root delays on the release layout, pin to mux output, midway between early and late (ns)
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

The latest leaf, on the bank tree, leaves 19 ps under the insertion limit
for a fix's flop. Release 1.4's flag added 40 ps to the leaf it took, so a
fix in the bank domain takes a leaf that ends earlier or a leaf copy of its
own.

The clock report and the hand-off parasitics come from the place-and-route
tool's extraction, and sign-off's timing from OpenROAD's, with the same rules.
On release 1.4's DEF the two gave a histogram gate's clock net 0.356 and
0.260 fF, and the clock report on sign-off's parasitics reads the release
2.0 bank tree at 4.073 ns (release 1.4's statistics tree at 4.036 ns), over
the limit. This is listed as a weakness in the README.

Global route overflow
---------------------

Global routing of the release layout ends with 13,224 tracks over the
capacity that the 20% adjustment leaves (8,751 gcell edges, none short of
free tracks; met1 4,013, met2 295, met3 8,694, met4 222), against 10,503 on
release 1.3. The tightest gcell reads 147% near (1393.8, 579.6) um, in the
south band's queue area, and detailed routing ends with no violation. The
rise was not taken apart run by run. What changed under it: the bands are
0.7 and 1.0 points fuller at placement after the east end cap (75.6 and
77.1% against 74.9 and 76.1%), timing repair added 11,400 um2 of buffers,
and the spare blockage takes met1 and met2 over 214 group rows. On release
1.3's tree database the blockage alone gave 7,156 tracks against 10,503, and
release 1.4's tree on release 2.0's placement gave 13,647, so the placement
is the likelier cause. The release's figure lies within the 5,456 to 13,353
tracks that small placement changes gave in run record r13, and the 13,647 of
release 1.4's tree lies just above it.

Antenna repair
--------------

The route stage of release 2.0's netlist stopped twice in the antenna
repair. A queue gate's test enable pin needed a buffer, which the tree's
``dont_touch`` on the gate refused (RSZ-3017), so the gate is freed for that
insertion alone. A buffer in front of an AHB-Lite address port's load then
took the long wire on its own input, which the next scan listed, so the
repair has a fourth round in which such an input gets diodes. On the
released layout the rounds put 24 diodes on 12 pins, 5 buffers, and 2 diodes
on one buffer's input, and the fourth scan found no pin.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``9f51995``
beside the lock folder, on 4 threads, took 38.2 minutes:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 601 s
   PASS  clocks       22 of 22 items passed, 877 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  mutants      3 of 3 items passed, 1258 s
   SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   all checks passed
   scan-sim: PASS
   four-state: PASS

``signoff run signoff/benguela_sga.toml --release`` on the same build from
commit ``1bd251f``, which adds the record, ran twice. The first run stopped
its ``power`` and ``ir`` checks with a compile error of the workload
simulation, because the machine's disk had filled with earlier builds; with
the space freed the second run took 21.9 minutes:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - Setup, hold
     - +0.522, +0.134 ns
     - +0.464, +0.143 ns
   * - Power, func workload at tt
     - 93.3 mW
     - 93.3 mW
   * - Cell area
     - 708,705 um2
     - 719,300 um2
   * - Wire
     - 4.194 m
     - 4.272 m
   * - Clock-pin slew at tt
     - 126.8 ps
     - 123.2 ps
   * - IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%
   * - Coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%

The clock report (``make clock-report``) read insertion 3.834, 3.981 and
3.811 ns on the core, bank and statistics trees in func at ss (3.834, 3.977
and 3.770 ns in shift), skew within the trees 0.351, 0.481 and 0.244 ns, the
worst crossing 0.363 ns (bank to core), and 125.5 ps of clock-pin slew at tt,
under its 130 ps limit.

A second clean build of the same commit (``make final`` at 4 threads) gave
the same final DEF and routed netlist as the release build:

.. code-block:: text

   d9dd206e7afc169f652fcd7f6db9b2091e3e18cf7874faedcd3ab12ae973a62d  benguela_sga.def
   2029cb5aebe94e046e5ea64ce0b4128f2f778ba4b9c55dcd952f228cfe7b9124  benguela_sga.v

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 9 of 9 steps
in 1,326 s at ``9f51995``.

Not run: ``make mutant-proofs`` (the queue and ingress RTL are release
1.4's), the protocol models (``make model``, no protocol change), and the
gate copies' power on the func workload (the 10 mW is ``report_power`` at tt
with default activity).
