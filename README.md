# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 57,000 cells at synthesis, and
81 groups of spare cells for fixes in metal alone. Release 2.0 is a revision
of every layer: it takes release 1.4's metal fix (a saturation flag and a
revision field in `STATUS`) into the sources, and keeps the base's met1 and
met2 over the spare cells free for later fixes.

![layout](doc/layout.png)

The picture is the routed layout of commit `9f51995` (release 2.0), metal 1
to 5, drawn from its GDS by `scripts/layout_picture.py` (`make picture`).

## Targets and results

The block is **signed off** on the specification's outline. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `9f51995` (release
2.0, run record runs/r16_release_2_0.rst), beside the lock folder, ended with
`SIGNOFF PASS benguela_sga: 29 passed` in 38.2 minutes, the lock included,
and the flow checks, the scan shift simulation and the four-state simulation
passed after it. `signoff run signoff/benguela_sga.toml --release` on the
same build from commit `1bd251f` (the record added) ended `SIGNOFF PASS
benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
with the lock and the record within its tolerances of runs/signoff.csv, in
21.9 minutes. The skew into the clock gate enables, the global route
overflow and the room for a fix at the fullest spare groups stay open in
`signoff/pending` (below); they are the project's own targets, which the
command does not judge.

Figures are from that run (runs/r16_release_2_0.rst, runs/signoff.csv)
unless the row names another source, which was run on the same layout.
Timing is sign-off's, over both modes (func, shift) and the three corners
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), with the SRAMs' typical-only
views derated 10% either way, so paths through them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s | 200.0 M/s | sign-off `bench`, run `test=workload` |
| Testbench, 12 runs; gate-level, 24 runs | all pass | 12 of 12; 24 of 24 on the synthesized and routed netlists | `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 99.2% and 98.4% | `coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (one of each proved equivalent) | `mutants` |
| Final DEF and routed netlist, two clean builds | the same | equal SHA-256 (DEF `d9dd206e`, netlist `2029cb5a`) | runs/r16_release_2_0.rst |
| Power, func workload at tt | at most 95.0 mW | 93.3 mW (estimate: SRAM power from Liberty and the macro budget) | `power` |
| Cell area of the final layout | reported | 719,300 um2 (release 1.4: 708,705): logic 690,721, clock trees and gates 15,809, spares 12,770 | `size`, doc/specification.rst |
| Setup, worst | at least +0.294 ns | +0.464 ns | `slack` |
| Hold, worst | at least +0.125 ns | +0.143 ns | `slack` |
| Insertion delay from the `clk_core` pin, core, bank and statistics trees, on sign-off's parasitics | at most 4.0 ns | 3.916, 4.073 and 3.852 ns (func, ss); missed on the bank tree (3.834, 3.981 and 3.811 ns on the flow's own parasitics) | `make clock-report`, `signoff/pending` |
| Skew within each clock and on every path among the three | at most 0.6 ns | 0.481 ns within (bank, ss); 0.363 ns between (bank to core, func, ss) | `make clock-report` |
| Skew on the paths into the clock gate enables | at most 0.6 ns | -1.411 ns (queue gates), -1.294 ns (histogram gates), -0.664 ns (SRAM port gates), ss; -0.548 ns at ff; missed | `make clock-report`, `signoff/pending` |
| Clock-pin slew at tt | at most 130 ps (sign-off's bar 150 ps) | 125.5 ps (clock report); 123.2 ps (sign-off) | `make clock-report`, `clocks` |
| Port skew and latency | the limits file | pass | `clocks` |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.36% (VPWR), 0.32% (VGND) | `ir` |
| DRC, LVS, antenna, router | clean | 0 DRC faults, LVS clean (SRAMs as black boxes), no antenna fault, no router violation | `drc`, `lvs`, `antenna`, `routing` |
| Equivalence, routed netlist with the RTL | proved | proved against the RTL and the synthesized netlist (scan held off) | `equiv`, `rtl`, `make eqcheck` |
| Liberty views against the routed netlist | within 0.025 ns | within 0.007 ns | `make view-check` |
| Signal layers | met1 to met4 | met1 to met4 | `routing`, `make check` |
| Outline | 1.6:1, die at most 4,580,000 um2 | 2707.10 x 1691.84 um (1.600:1), 4,579,980 um2 | `goals`, `make check` |
| Starting utilization | 56% | 56.0% of all rows | `make check` |
| Utilization at placement, per region | at most 78% | 73.1% overall, none above 77.4% | `make check` |
| Global route | no overflow | 13,224 tracks over the 20%-adjusted capacity (release 1.3: 10,503), none short of free tracks; missed | route log, `signoff/pending` |
| Spare pins that a metal fix can reach | trial fixes at three groups route with no violation | met1 and met2 over the spares kept free of the base's wiring; of three trials (every input of one cell of each kind), g037 routes clean, g056 and g028 end with 52 and 48 violations, none on a spare pin; missed | `make trial`, `signoff/pending` |

## Closed and open

Closed: the specification, interface and review tables; the reference
model, its generated test cases and the protocol models; the RTL with four
banks (57,382 cells at synthesis), with the clock gates and access enables
of release 1.2 and the saturation flag and revision field of release 1.4,
now an ordinary register on scan chain 3; the self-checking testbench with
gate-level runs, extended for the flag and for reading `STATUS` after each
reset; constraints for both modes; synthesis and equivalence; the floorplan
on the specification's outline with its pin strips and channels, the power
grid, eight scan chains stitched by location with a buffered `scan_en`;
placement with 81 groups of spare cells for metal-only fixes; the project's
clock trees with their clock gates; routing on met1 to met4 with the spare
tie nets routed first and met1 and met2 over the spares kept free of the
base's wiring, and antenna repair by sign-off's rules; the post-route ECO
stage with its port buffers; the final database, GDS, LEF and Liberty views
per corner; the clock and skew report, with the clock-pin slew check at tt,
and the spare clock report; the scan shift simulation of the routed netlist,
the four-state reset simulation and the flow's own checks; the hand-off
folder (`make handoff`: database, GDS, LEF, Liberty, netlists, SPEF,
standalone SDC, the clock reports and the spare-cell table) with the Liberty
check against the routed netlist (`make view-check`); the integration notes
with their section on metal-only fixes; the metal-fix stages for a later
revision of this base and the trial fixes (`make trial`); CI through
detailed routing; `make signoff` from a clean checkout; releases 1.0 to
2.0.

Open, with its figure in `signoff/pending`:

- The paths into the clock gate enables reach a launch-to-gate skew of
  -1.411 ns (queue gates), -1.294 ns (histogram gates) and -0.664 ns (SRAM
  port gates) at ss: the gate's clock pin stands ahead of its registers by
  the gate and its local tree. Copies of the gates at the leaves of their
  registers, with early taps for the registers that launch the enables,
  held every class within 0.6 ns on a routed layout (worst -0.457 ns), but
  ended the trees at 4.017 to 4.244 ns, over the 4.0 ns insertion limit, and
  raised the clock power by about 10 mW, over 95.0 mW (runs/r16_release_2_0.rst,
  runs/r16_gate_copies.patch). They are clock gating checks with setup slack
  in every mode and corner, and the early gate clock is on the safe side for
  hold.
- Global routing ends with 13,224 tracks over the capacity that the 20%
  layer adjustment leaves (release 1.3: 10,503), all gcell edges with free
  tracks, and detailed routing is clean. The overflow lies on met3 in the
  queue areas of both bands, where each queue's per-entry nets take about
  370 of the 470 horizontal tracks across a band. The figure moves between
  5,456 and 13,353 tracks with small placement changes (runs/r13_routing_room.rst).
- Trial fixes at three spare groups (`make trial`), each wiring every input
  of one cell of each kind to three nearby base nets and a spare flop, route
  with no violation at g037 and end with 52 and 48 router violations at g056
  and g028, in gcells that global routing fills to 127% and 118%. Every
  violation lies between the branches added to the tapped base nets and the
  clock leaf; none is on a spare pin, a new net or a tie stub, so the pins
  are reached but the fullest gcells leave the branches no room. 48 of the
  81 groups stand in gcells at 100% or more on met3 or met4.

Listed weaknesses:

- The insertion limit is met by 19 ps on the bank tree (3.981 ns at ss), so
  a fix's flop on the latest bank leaf has little room (release 1.4's flag
  added 40 ps to its leaf). On sign-off's own parasitics, which OpenROAD
  extracts with about 4% less capacitance and more resistance than the
  place-and-route tool, the same layout reads 4.073 ns on the bank tree
  (tools/README.rst); the clock report uses the flow's parasitics, like the
  hand-off SPEF.
- The ECO stage runs after the spare blockage is lifted, so its incremental
  routes put met1 over spare pins in 16 of the 81 groups (at most 8.3% of a
  group's pin area, at g028).
- Three control mutants survive sign-off's draw (survivors 91, 107 and 109):
  one only loads bank 3's push words while no push goes there, two change
  only the words of a free queue entry. `make mutant-proofs` (outside CI)
  proves each equal to the original at the queue's and the ingress's ports;
  it was run at release 1.4 and not again, since those two modules are
  unchanged. A draw with `--seed 2` catches 25 of 30 mutants, under the 85%
  bar, which the default draw does not judge. Of the seven that survived
  release 2.0's bench, the bench now catches two (an early release of the
  statistics reset, and a queue entry left not newest). `make seed2-proofs`
  (outside CI, 3 minutes) proves four of the others invisible at the ports of
  their units: a queue count without reset, two changes of the slave that
  only a bus ready outside AHB-Lite or a clear outside the clear registers
  could show, and dropping the head sweeps from ready, which always end
  first. The fifth, survivor 26, raises the request one hclk cycle late, and
  the access timing that it lengthens is not specified to the cycle.
- The SRAM macros have typical-only timing views, so every path through them,
  and their power, is an estimate. Of the 93.3 mW, 58.5 mW is sign-off's
  estimate for the macros.
- The router's own antenna check disagrees with sign-off's, so the route
  stage runs OpenROAD's check as a stand-in (tools/README.rst).
- The engines' pipeline registers, the burst FIFO words and the statistics
  slot registers are not gated (doc/clocking.rst, Clock gates).

## Releases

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
taken from that patch into `rtl/sga_stats.sv`, with `REVISION` at 2. No other
RTL change was needed: the clock gate work of release 2.0 met the path from
a queue's free count into its own gate with an early copy instead of an
ungated enable register (run record r16). The testbench reaches 99.2% of the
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
simulation (`make four-state`). At commit `9f51995` it passed 9 of 9 steps in
1,326 s on 4 threads, the layout step 927 s, and at `1b17d33`, with the
release documents, in 1,228 s (runs/runs.rst, CI run time).

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off folder (`make handoff`, with the Liberty check), runs
`signoff run signoff/benguela_sga.toml` with every check in both modes at all
three corners, and then the flow checks and both simulations (38.2 minutes at
release 2.0 with `signoff run -j 4`). `make trial` picks three spare groups of
the final layout by global route usage and by the metal over their pins, routes a
trial fix at each with every other net held, and judges it with the mask
report and the frozen check of `signoff/benguela_sga_trial.toml` (19 minutes);
`make spare-access` writes the measure of metal over the spare pins. `make
model` runs the protocol models, `make mutant-proofs` the proofs of the
three surviving mutants and `make seed2-proofs` those of the second draw (all
outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain; only its verdict SIGNOFF PASS signs the block off. The tools of each
flow step, their versions and options are in [tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [clocking](doc/clocking.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst) and [release notes](doc/release.rst)
