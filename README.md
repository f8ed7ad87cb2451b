# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 57,000 cells at synthesis, and
81 groups of spare cells for fixes in metal alone.

![layout](doc/layout.png)

The picture is the routed layout of commit `7ee81f3` (release 1.3), metal 1
to 5, drawn from its GDS by `scripts/layout_picture.py` (`make picture`).

## Targets and results

The block is **signed off** on the specification's outline. `make signoff` in
a clean checkout of commit `7ee81f3` (release 1.3, run record
runs/r14_release_1_3.rst) rebuilt every stage and ended with `SIGNOFF PASS
benguela_sga: 28 passed`, and the flow checks, the scan shift simulation and
the four-state simulation passed after it. `signoff run
signoff/benguela_sga.toml --release` on the same build, from a clone beside
the lock folder, ended `SIGNOFF PASS benguela_sga: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, with the lock compared and the record
within its tolerances of runs/signoff.csv.

Figures are from that run (runs/r14_release_1_3.rst, runs/signoff.csv) unless
the row names another source, which was run on the same layout. Timing is
sign-off's, over both modes (func, shift) and the three corners
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), with the SRAMs' typical-only
views derated 10% either way, so paths through them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s | 200.0 M/s | sign-off `bench`, run `test=workload` |
| Testbench, 12 runs; gate-level, 24 runs | all pass | 12 of 12; 24 of 24 on the synthesized and routed netlists | `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 99.2% and 98.4% | `coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `mutants` |
| Power, func workload at tt | at most 95.0 mW (release 1.2 plus 2%) | 93.3 mW (estimate: SRAM power from Liberty and the macro budget); release 1.2 93.1 mW | `power` |
| Cell area of the final layout | release 1.2's 694,207 um2 plus what release 1.3 adds, stated | 708,705 um2: spares 12,770, clock tree +190, other +1,538 | `size`, runs/r14_release_1_3.rst |
| Spare cells | a complete group within 100 um of every logic cell, about 2% of the cell area | 81 groups, 12,770 um2 (1.9%); farthest logic cell 99.3 um | `make check`, `make handoff` (spare table) |
| Setup, worst | at least +0.294 ns (release 1.1) | +0.522 ns | `slack` |
| Hold, worst | at least +0.125 ns (release 1.2) | +0.144 ns | `slack` |
| Insertion delay from the `clk_core` pin, core, bank and statistics trees | at most 4.0 ns | 3.935 ns (statistics, func, ss) | `make clock-report` |
| Skew within each clock and on every path among the three | at most 0.6 ns | 0.398 ns within (bank, ss); 0.413 ns between (bank to stat, func, ss) | `make clock-report` |
| Skew on the paths into the clock gate enables | at most 0.6 ns | -1.303 ns (histogram gates), -1.153 ns (queue gates), -0.686 ns (SRAM port gates), ss; -0.493 ns at ff; missed | `make clock-report`, `signoff/pending` |
| A spare register on its nearest ungated clock leaf | insertion at most 4.0 ns, skew 0.6 ns | leaves within their trees' arrivals, latest 3.935 ns (ss) | `make handoff` (spare clock report) |
| Port skew, clock slew and latency | the limits file; clock-pin slew at tt at most 130 ps | pass; clock-pin slew 126.8 ps at tt | `clocks` |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.36% (VPWR), 0.32% (VGND) | `ir` |
| DRC, LVS, antenna, router | clean | 0 DRC faults, LVS clean (SRAMs as black boxes), no antenna fault, no router violation | `drc`, `lvs`, `antenna`, `routing` |
| Equivalence, routed netlist with the RTL | proved | proved (scan held off; for `make eqcheck` the clock tree's gate copies are joined to their gates first) | `equiv`, `rtl`, `make eqcheck` |
| Liberty views against the routed netlist | within 0.025 ns | within 0.007 ns | `make view-check` |
| Signal layers | met1 to met4 | met1 to met4 | `routing`, `make check` |
| Outline | 1.6:1, die at most 4,580,000 um2 | 2707.10 x 1691.84 um (1.600:1), 4,579,980 um2 | `goals`, `make check` |
| Starting utilization | 56% | 56.1% of all rows | `make check` |
| Utilization at placement, per region | at most 78% | 72.8% overall, none above 77.8% | `make check` |
| Global route | no overflow | 10,503 tracks over the 20%-adjusted capacity (release 1.2: 5,969), none short of free tracks; missed | route log, `signoff/pending` |
| Room beside the spares | global route usage below 100% in every gcell under a spare group | 46 of 81 groups at 100% or more, highest 125.0% (met3); missed | route stage report, `make flow-check`, `signoff/pending` |
| Rebuild of the base | the same final DEF and netlist from two clean builds | equal SHA-256 (DEF `7fe272e4`, netlist `af54d83b`), release build and CI build | runs/r14_release_1_3.rst |

## Closed and open

Closed: the specification, interface and review tables; the reference
model, its generated test cases and the protocol models; the RTL with four
banks (57,433 cells at synthesis), with the clock gates and access enables
of release 1.2; the self-checking testbench with gate-level runs, locked for
releases 1.2 and 1.3; constraints for both modes; synthesis and
equivalence; the floorplan on the specification's outline with its pin
strips and channels, the power grid, eight scan chains stitched by location
with a buffered `scan_en`; placement with 81 groups of spare cells for
metal-only fixes; the project's clock trees with their clock gates; routing
on met1 to met4 with antenna repair by sign-off's rules; the post-route ECO
stage with its port buffers; the final database, GDS, LEF and Liberty views
per corner; the clock and skew report and the spare clock report; the scan
shift simulation of the routed netlist, the four-state reset simulation and
the flow's own checks; the hand-off folder (`make handoff`: database, GDS,
LEF, Liberty, netlists, SPEF, standalone SDC, the clock reports and the
spare-cell table) with the Liberty check against the routed netlist (`make
view-check`); the integration notes with their section on metal-only fixes;
CI through detailed routing; `make signoff` from a clean checkout; a base
that rebuilds byte for byte from its commit; releases 1.0 to 1.3.

Open, with its figure in `signoff/pending`:

- Global routing ends with 10,503 tracks over the capacity that the 20%
  layer adjustment leaves (release 1.2: 5,969), all gcell edges with free
  tracks, and detailed routing is clean. The overflow lies on met3 in the
  queue areas of both bands: each queue's per-entry nets run the queue's
  length and take about 370 of the 470 horizontal tracks across a band.
  Placement clusters, entry fences, a lighter placement repair and a lower
  adjustment did not remove it, and the figure moves between 5,456 and
  13,353 tracks with small placement changes (runs/r13_routing_room.rst).
- 46 of the 81 spare groups stand in gcells that global routing fills to
  100% or more (up to 125.0%), all in those queue areas. A group must stay
  within 100 um of the logic it serves, and capacity held back under the
  groups raised the overflow without emptying their gcells.
- The paths into the clock gate enables reach a launch-to-gate skew of
  -1.303 ns (histogram gates), -1.153 ns (queue gates) and -0.686 ns (SRAM
  port gates) at ss: the gate's clock pin stands ahead of its registers by
  the gate and its local tree. Gate copies at the leaves of their registers'
  taps still led by the gate stage of 0.46 ns and took the statistics tree
  past 4.0 ns, and gates as trunk taps took the latest tap to 4.6 ns
  (runs/r12_gate_enable_skew.rst; design review P1, Q1, Q2). They are clock
  gating checks with setup slack in every mode and corner, and the early gate
  clock is on the safe side for hold.

Listed weaknesses:

- No trial metal-only fix has been routed on the base, so the `[frozen]`
  check has not judged one, and a spare register's clock rests on the
  arrivals of its nearest leaf (up to about 400 um of wire in the statistics
  unit, about 0.05 ns more on that leaf at ss). A spare flop is a plain
  `dfrtp` and is not scanned once a fix uses it.
- Three control mutants and one other survive (survivors 107, 109, 91 and
  27 of sign-off's draw). Two change only the words of an empty queue entry
  (a count bit, survivor 107, and entry 9's lane 1 load condition, survivor
  109), one only loads the push copy of a bank that receives nothing (a power
  change that no port shows, survivor 91), and one moves a queue entry's
  growth limit from 255 to 223, which no test reaches (survivor 27). The
  testbench is locked, so no test was added. `make mutant-proofs` compares
  the original queue from reset with copies that carry survivor 107 and
  release 1.1's survivor 109 (the entry count without its reset), with a
  one-clock model of the clock gate; a visible mutation fails that
  comparison at step 5. Those two proofs did not finish in release 1.1 and
  were not run again.
- The SRAM macros have typical-only timing views, so every path through them,
  and their power, is an estimate. Of the 93.3 mW, 54.0 mW is sign-off's fixed
  estimate of 4.0 mW per 256x32 and 3.0 mW per 512x32 macro, which no design
  change moves.
- The router's own antenna check disagrees with sign-off's, so the route
  stage runs OpenROAD's check as a stand-in (tools/README.rst).
- The insertion margin of release 1.1 (3.873 ns) was not kept: the
  statistics tree ends at 3.935 ns, because each clock gate adds its stage to
  the taps it drives. The south east end stands at 77.8% at placement, 391
  um2 below the floorplan check's 78%.
- The engines' pipeline registers, the burst FIFO words and the statistics
  slot registers are not gated (doc/clocking.rst, Clock gates).

## Releases

Release 1.3 is the layout of commit `7ee81f3`, with the figures of its
clean-checkout `make signoff` (runs/r14_release_1_3.rst) and the hand-off
files that `make handoff` rebuilds from it (doc/release.rst lists them). It
is release 1.2's design with 81 groups of spare cells placed for fixes in
metal alone, the tree builder held to the strong clock cells and a higher
setup margin in the ECO stage. Against release 1.2: power 93.3 mW (93.1),
cell area 708,705 um2 (694,207; spares 12,770 of the difference), wire
4.191 m (4.169), overflow 10,503 tracks (5,969), setup +0.522 ns (+0.474),
hold +0.144 ns (+0.125), insertion 3.935 ns (3.933) and gate-enable skew
-1.303 ns (-1.277). Two clean builds of the commit give the same final DEF
and netlist. What stays open: the overflow and the room beside the spares,
the skew into the gate enables, the surviving mutants and the SRAMs'
typical-only views.

Release 1.2 is the layout of commit `f9cd95f` (runs/r11_release_1_2.rst), at
93.1 mW with clock gates on the queues and SRAM ports, and stays buildable
from its commit. Release 1.1 is the layout of commit `316f5ae`
(runs/r08_release_1_1.rst), on the specification's outline at 151.5 mW.
Release 1.0 is the layout of commit `30dcba0` on the 4.90 mm2 floorplan
(runs/r06_release.rst). It was not signed off: the outline goal failed it.

## RTL freeze

The RTL was frozen at commit `7e76762`. Release 1.2 changed it once, at
commit `deede03`, for the power work that run records r09 and r10 give the
reasons of: clock gates on the SRAM ports and the queue entries, per-bank
push copies and skipped list writes. Release 1.3 did not change it. The
testbench, locked for this release,
reaches 99.2% of the RTL's lines and 98.4% of its branches against a limit
of 90%, and CI holds it there (`make bench` runs the sign-off coverage check
with the testbench and the mutants).

The design is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply, and the sign-off check `levels` reads N/A.

## Use

The test command, which CI runs:

    bash .ci/run

It runs the reference model's tests; `make bench` (sign-off's lock, design,
bench, coverage and mutants checks); the flow at full size through detailed
routing, the ECO stage and the final database (`make final`), in 7.5 minutes
on 4 threads at commit `7ee81f3`, where the whole run took 14.3 minutes
(runs/runs.rst, CI run time); the flow's own checks on the
routed layout (`make flow-check`: unconstrained endpoints, constraints that
match nothing, macros, supply pins, unrouted nets, router and antenna
violations, negative slack and spare groups in full gcells that
`signoff/pending` does not list); the
equivalence of the routed netlist with the RTL (`make eqcheck`);
`signoff run --early` on the placed layout (`make early`); the floorplan,
scan and spare check (`make check`); the scan shift simulation of the routed netlist
(`make scan-sim`) and the four-state reset simulation (`make four-state`).

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off folder (`make handoff`, with the Liberty check), runs
`signoff run signoff/benguela_sga.toml` with every check in both modes at all
three corners, and then the flow checks and both simulations (31.5 minutes at
release 1.3 with `signoff run -j 4`). `make model` runs the protocol models and `make mutant-proofs`
the comparison of the two surviving mutants (both outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain; only its verdict SIGNOFF PASS signs the block off. The tools of each
flow step, their versions and options are in [tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [clocking](doc/clocking.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst) and [release notes](doc/release.rst)
