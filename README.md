# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 57,000 cells at synthesis, and
81 groups of spare cells for fixes in metal alone. Release 2.2 mends the
range engine's window jump by a coalesced range that starts inside a flow's
oldest gap, which counted received numbers lost, and is laid out anew from
its RTL (run record r20). The testbench runs at any core period, for a
111.1 MHz grade of the same block (`clk_core` at 9.0 ns), which has been
measured on a trial build of release 2.1 but not designed
(runs/r18_grade_111.rst).

![layout](doc/layout.png)

The picture is the routed layout of commit `a18df76` (release 2.2), metal 1
to 5, drawn from its GDS by `scripts/layout_picture.py` (`make picture`).

## Targets and results

The block is **signed off** on the specification's outline. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `a18df76` (release
2.2, run record runs/r20_jump_inside_gap.rst), beside the lock folder, ended
with `SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` in 38.1 minutes, the lock included, and the flow
checks, the scan shift simulation and the four-state simulation passed
after it. `signoff run signoff/benguela_sga.toml --release` on the same
build from commit `a8348ad` (the record added) ended `SIGNOFF PASS
benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
with the lock and the record within its tolerances of runs/signoff.csv, in
41 minutes. The skew into the queue and histogram gate
enables, the global route overflow, the room for a fix at the fullest spare
groups and the regions after the tree stage stay open in `signoff/pending`
(below); they are the project's own targets, which the command does not
judge.

Figures are from that run (runs/r20_jump_inside_gap.rst, runs/signoff.csv)
unless the row names another source, which was run on the same layout.
Timing is sign-off's, over both modes (func, shift) and the three corners
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), with the SRAMs' typical-only
views derated 10% either way, so paths through them are estimates. Clock
figures are on sign-off's parasitics, which `make parasitics` extracts as
sign-off does; the place-and-route tool's own extraction reads about 6% less
resistance on the clock nets and appears only in the correlation table of
doc/integration.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s (1.99 descriptors a core cycle) | 200.0 M/s; 222.2 M/s with the core clock at 9.0 ns (`make grade-bench`) | sign-off `bench`, run `test=workload` |
| Testbench, 12 runs; gate-level, 24 runs | all pass | 12 of 12; 24 of 24 on the synthesized and routed netlists, at 10.0 and at 9.0 ns (`make grade-gatesim`) | `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 99.2% and 98.4% | `coverage` |
| Mutants, all and control (default draw) | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (one of each proved equivalent) | `mutants` |
| Mutants, other draws | 26 of 30, 14 of 20 | `--seed 2`: 25 of 30 (missed; four survivors proved invisible by `make seed2-proofs`), 20 of 20; `--seed 3`: not drawn, its run with no mutant fails (listed below; 28 of 30 and 18 of 20 on release 2.1's RTL); `--seed 4`: 30 of 30, 20 of 20 | `mutants --seed N`, runs/r20_jump_inside_gap.rst |
| Final DEF and routed netlist, two builds | the same | equal SHA-256 (DEF `e846c207`, netlist `f623b414`) in the clean build of `a18df76` and a build of `0ce4ba5` that differs from it in an ECO step that did not act | runs/r20_jump_inside_gap.rst |
| Power, func workload at tt | at most 95.0 mW | 93.8 mW (estimate: SRAM power from Liberty and the macro budget) | `power` |
| Cell area of the final layout | reported | 731,229 um2 (release 2.1: 719,259): logic 700,708 (4,715 of it antenna diodes), clock trees and gates 17,751, spares 12,770 | `size`, doc/specification.rst |
| Setup, worst | at least +0.294 ns | +0.368 ns | `slack` |
| Hold, worst | at least +0.125 ns | +0.210 ns | `slack` |
| Insertion delay from the `clk_core` pin, core, bank and statistics trees, on sign-off's parasitics | at most 4.0 ns (aim 3.90 ns) | 3.638, 3.692 and 3.852 ns (func, ss); 3.852 ns at worst; release 2.1: 3.689, 3.694 and 3.796 ns | `make clock-report` |
| Skew within each clock and on every path among the three | at most 0.6 ns | 0.375 ns within a tree (bank and statistics, ss), 0.494 ns over all three trees in shift; 0.264 ns between (bank to statistics, func, ss) | `make clock-report` |
| Skew on the paths into the clock gate enables | at most 0.6 ns | -1.227 ns (queue gates), -1.230 ns (histogram gates), ss, missed; SRAM port gates within (-0.546 ns); -0.506 ns at worst at ff | `make clock-report`, `signoff/pending` |
| Clock-pin slew at tt | at most 130 ps (sign-off's bar 150 ps) | 112.9 ps (clock report); 124.3 ps (sign-off) | `make clock-report`, `clocks` |
| Port skew and latency | the limits file | pass | `clocks` |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.34% (VPWR), 0.30% (VGND) | `ir` |
| DRC, LVS, antenna, router | clean | 0 DRC faults, LVS clean (SRAMs as black boxes), no antenna fault, no router violation | `drc`, `lvs`, `antenna`, `routing` |
| Equivalence, routed netlist with the RTL | proved | proved against the RTL and the synthesized netlist (scan held off) | `equiv`, `rtl`, `make eqcheck` |
| Liberty views against the routed netlist | within 0.025 ns | within 0.005 ns | `make view-check` |
| Signal layers | met1 to met4 | met1 to met4 | `routing`, `make check` |
| Outline | 1.6:1, die at most 4,580,000 um2 | 2707.10 x 1691.84 um (1.600:1), 4,579,980 um2 | `goals`, `make check` |
| Starting utilization | 56% | 56.0% of all rows | `make check` |
| Utilization at placement, per region | at most 78% | 72.9% overall, none above 77.1% | `make check` |
| Utilization after the tree stage and its repair, per region | at most 78% | 74.6% overall; south band 78.7%; missed (release 2.1: 78.6%, 79.0% and 78.2% in three other regions) | `scripts/check_floorplan.py` on the tree stage's DEF, `signoff/pending` |
| Global route | no overflow | 11,600 tracks over the 20%-adjusted capacity (release 2.1: 13,958), none short of free tracks; missed | route log, `signoff/pending` |
| Spare pins that a metal fix can reach | trial fixes at three groups route with no violation | met1 and met2 over the spares kept free of the base's wiring until the ECO stage, which leaves other nets' met1 over a pin in 22 of 81 groups (at most 7.2% of a group's pin area); of three trials (every input of one cell of each kind), g025 routes clean, g029 ends with 5 violations and g055, in gcells at 125%, with 63; missed | `make trial`, `signoff/pending` |

## Closed and open

Closed: the specification, interface and review tables; the reference
model, its generated test cases and the protocol models; the RTL with four
banks (57,749 cells at synthesis), the window jump from inside the oldest gap
of release 2.2, with the clock gates and access enables
of release 1.2 and the saturation flag and revision field of release 1.4,
an ordinary register on scan chain 3; the self-checking testbench with
gate-level runs, reading `STATUS` after each reset, changing `test_mode`
while `rst_n` is low, and catching two more mutants of the second draw,
three of the third and four of the fourth, and a coalesced range that
jumps the window from inside the oldest gap; the testbench and the four-state
bench at any core period, with every bound in cycles of the clock that sets
it (the specification's Reset timing) and copies that break each bound
(`make grade-copies`);
constraints for both modes; synthesis and equivalence; the floorplan on the
specification's outline with its pin strips and channels, the power grid,
eight scan chains stitched by location with a buffered `scan_en`; placement
with 81 groups of spare cells for metal-only fixes; the project's clock
trees with their clock gates, split trunk nodes, trunks routed first and
taps balanced with their route offsets; routing on met1 to met4 with the
spare tie nets routed first and met1 and met2 over the spares kept free of
the base's wiring, and antenna repair by sign-off's rules; the post-route
ECO stage with its port buffers and hold margin; the final database, GDS,
LEF and Liberty views per corner; sign-off's parasitics of the final layout
(`make parasitics`), the clock and skew report on them with the clock-pin
slew check at tt, the spread over all three trees in shift, the correlation
with the flow's extraction and the tree-stage estimate, and the spare clock
report; the scan shift simulation of the routed netlist, the four-state
reset simulation and the flow's own checks; the hand-off folder (`make
handoff`: database, GDS, LEF, Liberty, netlists, SPEF, standalone SDC, the
clock reports and the spare-cell table) with the Liberty check against the
routed netlist (`make view-check`); the integration notes with their section
on metal-only fixes; the metal-fix stages for a later revision of this base
and the trial fixes (`make trial`); CI through detailed routing; `make
signoff` from a clean checkout; releases 1.0 to 2.1.

Measured, and not yet a target of this block: the 111.1 MHz grade, built
from release 2.1's RTL and scripts with the grade's constraints
(`runs/r18_grade_111.patch`, which applies at commit `8aecd55`; the other
trial patches in runs/ apply at the commits of their run records' rows in
runs/runs.rst). It was not built again on release 2.2's RTL. The trial misses setup by 1.195 ns on
sign-off's parasitics (280 endpoints: 272 in queue 2's match and merge,
launched from ingress's push copies over detoured nets, and 8 descriptor
inputs), and the bank tree's insertion by 0.159 ns, after placement's repair
put an inverter between the bank divider and its mux. Its ECO stage could
not route its second round and was passed over. Release 2.1's own layout
read at 9.0 ns fails 523 endpoints, all in the queues. Power at 9.0 ns is
99.07 mW on the trial and 98.07 mW on release 2.1's layout. Run record r18
gives each failing class with the change that would close it.

Open, with its figure in `signoff/pending`:

- The paths into the queue and histogram gate enables reach a launch-to-gate
  skew of -1.227 and -1.230 ns at ss: the gate's clock pin stands ahead of
  its registers by the gate and its local tree. Copies of the gates at the
  leaves of their registers held every class within 0.6 ns on four routed
  layouts (release 2.0's best -0.457 ns; on release 2.1's roots -0.492 and
  -0.502 ns), but ended the trees over the 4.0 ns insertion limit (on
  release 2.1's roots 4.003 to 4.162 ns, and 4.057 and 4.093 ns with the
  trunks routed first), and on release 2.0 raised the clock power by about
  10 mW, over 95.0 mW (runs/r16_release_2_0.rst, runs/r17_release_2_1.rst).
  They are clock gating checks with setup slack in every mode and corner,
  and the early gate clock is on the safe side for hold. The SRAM port gate
  classes are within 0.6 ns (-0.546 ns at worst).
- Global routing ends with 11,600 tracks over the capacity that the 20%
  layer adjustment leaves (release 2.1: 13,958), all gcell edges with free
  tracks. The overflow lies on met3 in the queue areas of both bands, where
  each queue's per-entry nets take about 370 of the 470 horizontal tracks
  across a band. The figure moved between 5,456 and 13,353 tracks with small
  placement changes (runs/r13_routing_room.rst). The main detailed route
  ends with one met4 short at the north edge of statistics macro 0, which
  the first antenna round clears, and the stage ends with no violation.
- Trial fixes at three spare groups (`make trial`), each wiring every input
  of one cell of each kind to three nearby base nets and a spare flop, route
  with no violation at g025 (the most metal over its pins, 7.2% on met1),
  end with 5 router violations at g029 and with 63 at g055, in gcells that
  global routing fills to 125%. Every trial passes the frozen check. 46 of
  the 81 groups stand in gcells at 100% or more on met3 or met4.
- After the tree stage and its timing repair the south band stands at 78.7%,
  above the 78% that placement is held to, as three regions did on release
  2.1 (78.6, 79.0 and 78.2%). No attempt was made on this in releases 2.1
  and 2.2; the layout routes clean at that density.

Listed weaknesses:

- The insertion limit is met with 0.148 ns to spare on sign-off's parasitics
  (3.852 ns, the statistics tree in func at ss), against 0.04 ns that
  release 1.4's flag added to its leaf. The place-and-route tool's extraction
  reads the same layout up to 0.086 ns earlier (doc/handoff). The latest
  registers are the burst histogram's bins, which placement put in a strip
  of 264 by 691 um; on release 2.2's first layout, with buffers in the tree
  builder's list, their tree ended at 4.004 ns (run record r20).
- The route stage's main detailed route ends with one violation among the
  wiring held until the spare blockage is lifted, so the router leaves out
  its own antenna repair, and the project's antenna rounds, which apply
  sign-off's rules, give about 920 pins two diodes each and about 100 of
  them a buffer (4,715 um2 of diodes in the final layout, against 183 um2 on
  release 2.1).
- At ff, shift starts the divided trees 0.06 to 0.07 ns after func, since
  the bypass delay cell is chosen at ss (0.019 and 0.004 ns there). The
  spread of `clk_core` over all three trees in shift is 0.191 ns at ff.
- The ECO stage runs after the spare blockage is lifted, so its incremental
  routes can put met1 over spare pins (22 of the 81 groups, at most 7.2% of
  a group's pin area at g025, against 25 on release 2.1; the ECO stage
  routes about 3,000 nets again in its rounds).
- Three control mutants survive sign-off's default draw (survivors 91, 107
  and 109): one only loads bank 3's push words while no push goes there, two
  change only the words of a free queue entry. `make mutant-proofs` (outside
  CI) proves each equal to the original at the queue's and the ingress's
  ports; it was run at release 1.4 and not again, since those two modules
  are unchanged.
- A draw with `--seed 2` catches 25 of 30 mutants, under the 85% bar, which
  the default draw does not judge. Of the seven that survived release 2.0's
  bench, the bench catches two (an early release of the statistics reset,
  and a queue entry left not newest). `make seed2-proofs` (outside CI, 3
  minutes, run again on release 2.2's RTL) proves four of the others
  invisible at the ports of their units:
  a queue count without reset, two changes of the slave that only a bus
  ready outside AHB-Lite or a clear outside the clear registers could show,
  and dropping the head sweeps from ready, which always end first. The
  fifth, survivor 26, raises the request one hclk cycle late, and the access
  timing that it lengthens is not specified to the cycle.
- A draw with `--seed 3` stops before it draws on release 2.2's RTL: its
  first step, the bench run `random_start` with no mutant on the RTL as the
  check's Yosys reads it, fails with ready high at the first clock edge while
  `rst_n` is low (run record r20). The run passes on the RTL and on both
  netlists. From the RTL and the log the likely cause is a random start with
  the core reset synchronizer's output already low, so that the ready
  registers' asynchronous clear sees no falling edge before the first clock
  edge; it was not traced. On release 2.1's RTL the draw caught 28 of 30 and
  18 of 20: `make seed3-proofs` (outside CI, 6 minutes; it passes on release
  2.2's RTL too) proves three of its survivors invisible at the ports (a start bit of a queue entry that is
  neither valid nor next to be taken, a wider control page that the slave
  never addresses, and a bank reset released two edges late with the
  dividers bypassed, which the counter sweep hides; the last proof covers the
  bank registers with a reset and the idle inputs, argues the rest of the
  bank state from the sweeps, and does not cover scan shift), and survivor 4,
  which drops bit 30 of one histogram bin and takes 2^30 events to reach,
  stays a miss that only a check of the histogram unit from a preloaded bin
  shows.
- A coalesced range that starts at or inside range 0 and jumps the window
  declares range 0's gap and is replayed, and the replay counts range 0's
  duplicates late, where one update per descriptor counts them nowhere
  (head 100, 354 stored, the range 354 to 355: one late). The specification
  gives the case (Range engine, Coalescing and declaration). Restarting the
  flow at such a range would count them nowhere and drop the replay after a
  jump from inside the oldest gap, which always ends as a restart (*Benguela-SGA
  design review*, J2 and J3); it is a further change to the engine and is not
  made. The engine pipeline's protocol model has no replay that ends without
  an event (J4).
- A draw with `--seed 4` catches 30 of 30 and 20 of 20, since the runs
  `bank_rate` and `queue_pairs` catch its four former survivors. For two of
  their kinds of fault `queue_pairs` reaches queue entries 0 to 12 only,
  since ingress pushes a pair only while four entries are free.
- When the ECO stage runs no round, it passes its input on with the input's
  file dates, so make runs the stage again at the next target (seen on the
  111.1 MHz trial, run record r18; the builds of releases 2.1 and 2.2 ran
  rounds).
- Descriptor traffic is defined in func only: with `test_mode` high the
  queues hand no range to the engines (*Benguela-SGA specification*, Modes).
- A few waits of the testbench that bound no figure of the specification
  (settling after traffic, time-outs and the watchdog) are still in
  microseconds; they are longer in cycles at 9.0 ns, never shorter. The
  testbench does not check the wait states of an access (*Benguela-SGA
  interface*, Access timing).
- The bench sees neither divided clock. That the first statistics rising
  edge lands on a bank rising edge is held by the RTL assertion
  `stat_rise_is_bank_rise` alone, and the mode-change test sees the divided
  clocks only through the time that ready takes after each reset.
- The SRAM macros have typical-only timing views, so every path through them,
  and their power, is an estimate.
- The router's own antenna check disagrees with sign-off's, so the route
  stage runs OpenROAD's check as a stand-in (tools/README.rst).
- The engines' pipeline registers, the burst FIFO words and the statistics
  slot registers are not gated (doc/clocking.rst, Clock gates).

## Releases

Release 2.2 is the layout of commit `a18df76`, with the figures of its
clean-checkout `make signoff` (runs/r20_jump_inside_gap.rst) and the
hand-off files that `make handoff` rebuilds from it. Its RTL mends the range
engine's window jump by a coalesced range that starts inside the oldest gap
(*Benguela-SGA specification*, Range engine, Update, step 3), with the
reference model, the bench's own reference and the bench run
`jump_inside_gap`. The specification and interface also state the order
across lanes, the wait states of an access, ready's edge after reset, the
folds across cycles, the age after a window jump, when `hclk` may stop, an
access around `rst_n`, the range of `hclk` and the time to complete the
counts, and the constraints document gives the `rst_n` exception's reason
in full. The layout flow changed in two places: the antenna rounds swap a
listed antenna buffer for a `buf_8`, and the tree builder takes inverters
alone. Against release 2.1 on sign-off's parasitics: latest clock pin 3.852
ns (3.800), skew within a tree 0.375 ns (0.360), over all three in shift
0.494 ns (0.468), crossings 0.264 ns (0.318), skew into the gate enables
-1.227, -1.230 and -0.546 ns for the queue, histogram and SRAM port gates
(-1.226, -1.045, -0.591), clock-pin slew at tt 112.9 ps (121.6); setup
+0.368 ns (+0.466), hold +0.210 ns (+0.209), power 93.8 mW (94.1), cell area
731,229 um2 (719,259), global route overflow 11,600 tracks (13,958), met1
over a spare pin in 22 of 81 groups (25) and one of three trial fixes routed
clean (one of three), mutant draws 30, 25 and 30 of 30 with the third draw
stopped before it draws (30, 25, 28 and 30). What stays open: the skew into
the queue and histogram gate enables, the overflow, the room for a fix at
the fullest spare groups, the regions after the tree stage and the SRAMs'
typical-only views. Release 2.1 stays buildable from commit `1939e85`.

After release 2.1's documents (commit `8aecd55`) the testbench, the
four-state bench and the specification's reset timing were changed for any
core period, and the survivors of the third and fourth mutant draws were
answered (run record r19); sign-off's function checks ran on release 2.1's
build with the bench of commit `90ce81a`. The 111.1 MHz grade was measured
on a trial build (run record r18) and is not a release.

Release 2.1 is the layout of commit `1939e85`, with the figures of its
clean-checkout `make signoff` (runs/r17_release_2_1.rst) and the hand-off
files that `make handoff` rebuilds from it. Its RTL is release 2.0's. It
judges the clock trees on sign-off's parasitics, where release 2.0's bank
tree reads 4.073 ns, over the limit, and changes the roots and trunks.
Against release 2.0 on sign-off's parasitics: latest clock pin 3.800 ns
(4.073), skew within a tree 0.360 ns (0.558), over all three in shift 0.468
ns (0.597), crossings 0.318 ns (0.363 on the flow's parasitics), skew into
the gate enables -1.226, -1.045 and -0.591 ns for the queue, histogram and
SRAM port gates (-1.411, -1.294 and -0.664 on the flow's), clock-pin slew at
tt 121.6 ps (125.5 on the flow's); setup +0.466 ns (+0.464), hold +0.209 ns
(+0.143), power 94.1 mW (93.3), cell area 719,259 um2 (719,300), global
route overflow 13,958 tracks (13,224), met1 over a spare pin in 25 of 81 groups (16) and one of three trial fixes routed clean (one of three), mutant draws
30, 25 and 27 of 30 (release 2.0: 30 and 23). What stays open: the skew
into the queue and histogram gate enables, the overflow, the room for a fix
at the fullest spare groups, the regions after the tree stage and the SRAMs'
typical-only views. Release 2.0 stays buildable from commit `9f51995`:
`make signoff` there rebuilds it, its clock report reading the flow's own
parasitics.

Release 2.0 is the layout of commit `9f51995`, with the figures of its
clean-checkout `make signoff` (runs/r16_release_2_0.rst) and the hand-off
files that `make handoff` rebuilds from it. It changes every layer. Against
release 1.4: the saturation flag is an ordinary scan register and
`REVISION` reads 2; setup +0.464 ns (+0.522), hold +0.143 ns (+0.134),
insertion 3.981 ns (3.958), skew into the gate enables -1.411, -1.294 and
-0.664 ns for the queue, histogram and SRAM port gates (-1.151, -1.299,
-0.688), clock-pin slew at tt 123.2 ps by sign-off (126.8), power 93.3 mW
(93.3), cell area 719,300 um2 (708,705), wire 4.272 m (4.194), global route
overflow 13,224 tracks (10,503), and met1 over a spare pin in 16 of 81 groups
(74 of 81 in release 1.3), with one of three trial fixes routed clean
(release 1.4: one trial, 5 opens). What stays open: the skew into the gate
enables, the overflow, the room for a fix at the fullest spare groups and
the SRAMs' typical-only views.

Release 1.4 is metal revision 1 of release 1.3, the layout of commit
`ce76be1` (runs/r15_revision_1.rst). It stays buildable from commit
`ad55f8a`: `make signoff` there rebuilds release 1.3's base, holds it to
release 1.3's SHA-256 and builds the revision. Release 1.3 is the layout of
commit `7ee81f3` (runs/r14_release_1_3.rst), release 1.2's design with 81
groups of spare cells. Release 1.2 is the layout of commit `f9cd95f`
(runs/r11_release_1_2.rst), at 93.1 mW with clock gates on the queues and
SRAM ports. Release 1.1 is the layout of commit `316f5ae`
(runs/r08_release_1_1.rst), on the specification's outline at 151.5 mW.
Release 1.0 is the layout of commit `30dcba0` on the 4.90 mm2 floorplan
(runs/r06_release.rst). It was not signed off: the outline goal failed it.
Each stays buildable from its commit.

## RTL freeze

The RTL was frozen at commit `7e76762`. Release 1.2 changed it once, at
commit `deede03`, for the power work that run records r09 and r10 give the
reasons of. Release 1.4 left it as it was and carried its change as a patch.
Release 2.0 freezes it again at commit `40a832f`: the saturation flag and the
revision field of release 1.4 (the `STATUS` register of the interface),
taken from that patch into `rtl/sga_stats.sv`, with `REVISION` at 2. Release
2.1 keeps that RTL: its root cells are resized and placed by the layout flow,
since a divider flop without an asynchronous reset and a NAND-NAND bypass
measured no faster than the cells of the RTL (doc/clocking.rst, Root
delays). No other RTL change was needed in release 2.0: the clock gate work of release 2.0 met the path from
a queue's free count into its own gate with an early copy instead of an
ungated enable register (run record r16). Release 2.2 changes the range
engine at commit `896df09`, for the window jump from inside the oldest gap
(run record r20). The testbench reaches 99.2% of the
RTL's lines and 98.4% of its branches against a limit of 90%, and CI holds it
there (`make bench`).

The design is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply, and the sign-off check `levels` reads N/A.

## Use

The test command, which CI runs:

    bash .ci/run

It runs the reference model's tests; `make bench` (sign-off's lock, design,
bench, coverage and mutants checks); the flow at full size through detailed
routing, the ECO stage and the final database (`make final`); the flow's
own checks on the final layout (`make flow-check`: unconstrained endpoints,
constraints that match nothing, macros, supply pins, unrouted nets, router
and antenna violations, negative slack and spare groups in full gcells that
`signoff/pending` does not list); the equivalence of the routed netlist with
the RTL (`make eqcheck`); `signoff run --early` on the placed layout (`make
early`); the floorplan, scan and spare check (`make check`); the scan shift
simulation of the routed netlist (`make scan-sim`) and the four-state reset
simulation (`make four-state`). At commit `37aaab2`, release 2.1's layout
with its record, it passed 8 of 9 steps in 1,268 s on 4 threads, the layout
step 866 s with the same final DEF as the release build. The equivalence
step stopped in its netlist preparation on a clock gate copy whose enable
timing repair had cloned; that was mended at `32deac0`. At `aaa205b`, with
the release documents, it passed 9 of 9 steps in 1,294 s, the layout step
887 s with the same final DEF. At `31c68b8`, with the bench at any core
period, it passed 9 of 9 steps in 1,415 s (the bench step 376 s, the layout
step 945 s), again with release 2.1's final DEF. At `a8348ad`, release 2.2
with its record, it passed 9 of 9 steps in 2,021 s, over the 30-minute aim,
while a sign-off run and a gate-level run shared the machine (the bench step
511 s, the layout step 1,317 s), with release 2.2's final DEF `e846c207`
(runs/runs.rst, CI run time).

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off folder (`make handoff`, with the Liberty check), runs
`signoff run signoff/benguela_sga.toml` with every check in both modes at all
three corners, and then the flow checks and both simulations (38.1 minutes
for the command at release 2.2 with `signoff run -j 4`, 65.5 minutes in all
with the flow from synthesis). `make parasitics` extracts the
final layout as sign-off does, and `make clock-report` judges the trees on
those parasitics; `make clock-estimate` reads them on the tree stage's
placement estimate and `make clock-correlation` sets the flow's own
extraction beside sign-off's. `make trial` picks three spare groups of
the final layout by global route usage and by the metal over their pins, routes a
trial fix at each with every other net held, and judges it with the mask
report and the frozen check of `signoff/benguela_sga_trial.toml` (19 minutes);
`make spare-access` writes the measure of metal over the spare pins. `make
model` runs the protocol models, `make mutant-proofs` the proofs of the
three surviving mutants, and `make seed2-proofs` and `make seed3-proofs` those
of the second and third draws (all outside CI).

`design_111.json` is the design file of the 111.1 MHz grade, equal to
`design.json` but for the core period (9.0 ns). `make grade-bench` runs
sign-off's design, bench, coverage and mutants checks with it, `make
grade-gatesim` the gate-level runs, and `make grade-copies` the bench at
9.0 ns on ten copies that must fail. `make four-state FOUR_STATE_PERIOD_NS=9.0`
runs the four-state simulation at the grade. `scripts/grade_report.sh`
times a build's stages at a set of constraints and classes the failing
endpoints (run record r18).

The sign-off command `signoff` is a tool that the project needs and does not
contain; only its verdict SIGNOFF PASS signs the block off. The tools of each
flow step, their versions and options are in [tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [clocking](doc/clocking.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst) and [release notes](doc/release.rst)
