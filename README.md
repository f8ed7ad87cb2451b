# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 57,000 cells at synthesis.

![layout](doc/layout.png)

The picture is the routed layout of commit `316f5ae` (release 1.1), metal 1
to 5, drawn from its GDS by `scripts/layout_picture.py` (`make picture`).

## Targets and results

The block is **signed off** on the specification's outline. `make signoff` in
a clean checkout of commit `316f5ae` (release 1.1, run record
runs/r08_release_1_1.rst) rebuilt every stage and ended with `SIGNOFF PASS
benguela_sga: 29 passed`, and the flow checks, the scan shift simulation and
the four-state simulation passed after it. `signoff run signoff/benguela_sga.toml --release` on the same build ended `SIGNOFF PASS benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the record within 2% of runs/signoff.csv.

Figures are from that run (runs/r08_release_1_1.rst, runs/signoff.csv) unless
the row names another source, which was run on the same layout. Timing is
sign-off's, over both modes (func, shift) and the three corners
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), with the SRAMs' typical-only
views derated 10% either way, so paths through them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s | 200.0 M/s | sign-off `bench`, run `test=workload` |
| Testbench, 12 runs; gate-level, 24 runs | all pass | 12 of 12; 24 of 24 on the synthesized and routed netlists | `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 99.2% and 98.4% | `coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `mutants` |
| Setup, worst | 0 ns | +0.294 ns | `slack` |
| Hold, worst | 0 ns | +0.146 ns | `slack` |
| Insertion delay from the `clk_core` pin, core, bank and statistics trees | at most 4.0 ns | 3.873 ns (bank, func, ss) | `make clock-report` |
| Skew within each clock and on every path among the three | at most 0.6 ns | 0.509 ns within (bank, ss); 0.402 ns between (bank to stat, func, ss) | `make clock-report` |
| Port skew, clock slew and latency | the limits file | pass; clock-pin slew 144.8 ps at tt (at most 150) | `clocks` |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.71% (VPWR), 0.61% (VGND) | `ir` |
| Power, func workload at tt | reported | 151.5 mW (estimate: SRAM power from Liberty and the macro budget) | `power` |
| DRC, LVS, antenna, router | clean | 0 DRC faults, LVS clean (SRAMs as black boxes), no antenna fault, no router violation | `drc`, `lvs`, `antenna`, `routing` |
| Equivalence, routed netlist with the RTL | proved | proved (scan held off) | `equiv`, `rtl`, `make eqcheck` |
| Signal layers | met1 to met4 | met1 to met4 | `routing`, `make check` |
| Outline | 1.6:1, die at most 4,580,000 um2 | 2707.10 x 1691.84 um (1.600:1), 4,579,980 um2 | `goals`, `make check` |
| Starting utilization | 56% | 56.2% of all rows | `make check` |
| Utilization at placement, per region | at most 78% | 72.1% overall, none above 76.7% | `make check` |
| Global route | no overflow | 10,688 tracks over the 20%-adjusted capacity, none short of free tracks; missed | route log, `signoff/pending` |

## Closed and open

Closed: the specification, interface and review tables; the reference
model, its generated test cases and the protocol models; the RTL with four
banks (57,012 cells at synthesis), frozen; the self-checking testbench with
gate-level runs; constraints for both modes; synthesis and equivalence; the
floorplan on the specification's outline with its pin strips and channels,
the power grid, eight scan chains stitched by location with a buffered
`scan_en`; placement; the project's clock trees; routing on met1 to met4 with
antenna repair by sign-off's rules; the post-route ECO stage; the final
database, GDS, LEF and Liberty views per corner; the clock and skew report;
the scan shift simulation of the routed netlist, the four-state reset
simulation and the flow's own checks; the hand-off folder (`make handoff`:
database, GDS, LEF, Liberty, netlists, SPEF, standalone SDC and the clock
report) with the Liberty check against the routed netlist
(`make view-check`); the integration notes; CI through detailed routing;
`make signoff` from a clean checkout; releases 1.0 and 1.1.

Open, with its figure in `signoff/pending`:

- Global routing ends with 10,688 tracks over the capacity that the 20%
  layer adjustment leaves, all gcell edges with free tracks, and detailed
  routing is clean. At 56% starting utilization the placed logic fills 72%
  of the rows in bands about 160 um high, and the overflow lies on met3 in
  the bands where the coalescing queues stand. The routed wire (4.32 m) is
  no more than on the 4.90 mm2 floorplan of release 1.0, and bounds that
  would have kept the queues nearer ingress took their area from the rest of
  the bands (runs/r07_outline_closure.rst).

Listed weaknesses:

- Two control mutants survive (a queue count bit and the queue count's
  reset, survivors 107 and 109). Both corrupt only the count of an empty
  queue entry, which is written again before anything reads it. Runs of the
  bench on RTL copies with each mutation passed, so no test catches them.
  `make mutant-proofs` compares the original queue with each mutated copy
  from reset, under the core reset sequence and the ingress push rule, and
  the copies are made from the patches in tests/cases. A visible mutation (bit 0 of
  a new entry's start stuck at 0) fails that comparison at the queue's ports
  at step 5 in 3 s (smtbmc with Yices, BMC to depth 12). The proofs are not
  finished. The comparison states that the copies agree on all state but the
  counts of invalid entries, and that every valid entry stands once in the
  age ring. k-induction at depth 1 (smtbmc, Yices) ran 15 minutes on the
  comparison and 10 minutes on the ring alone without an answer, and PDR
  (ABC) reached frame 8 on the ring and frame 5 on the comparison of
  survivor 107 without converging. The target fails while they stay
  undecided.
- The SRAM macros have typical-only timing views, so every path through them,
  and their power, is an estimate.
- The router's own antenna check disagrees with sign-off's, so the route
  stage runs OpenROAD's check as a stand-in (tools/README.rst).
- The clock trees aim at 3.8 ns of insertion; the bank tree (3.873 ns) and
  the statistics tree (3.844 ns) miss that aim, within the 4.0 ns limit, and
  the worst clock-pin slew at typical is 5 ps inside sign-off's limit.
- Queue 3 stands in the south band away from its engine, and the descriptor
  broadcast reaches queues 1 and 3 over about 2 mm (runs/r07_outline_closure.rst).

## Releases

Release 1.1 is the layout of commit `316f5ae`, with the figures of its
clean-checkout `make signoff` (runs/r08_release_1_1.rst) and the hand-off
files that `make handoff` rebuilds from it (doc/release.rst lists them). It
moves the block onto the specification's outline: the die falls from
4,896,318 to 4,579,980 um2 and the starting utilization rises from 36.8% to
56.2%, with three macro rows without openings, clock trees rebuilt for the
outline (insertion at most 3.873 ns) and an ECO stage that repeats its rounds
to a 0.05 ns margin (runs/r05_outline_trials.rst, runs/r07_outline_closure.rst).
The release run of the sign-off command on that build passed as well. What stays open: the global route overflow of 10,688
tracks with detailed routing clean, the two surviving control mutants, whose
proofs did not finish, and the SRAMs' typical-only views.

Release 1.0 is the layout of commit `30dcba0` on the 4.90 mm2 floorplan
(runs/r06_release.rst). It was not signed off: the outline goal failed it.

## RTL freeze

The RTL is frozen at commit `7e76762`, the last change to `rtl/`. From there
the testbench reaches 99.2% of the RTL's lines and 98.4% of its branches
against a limit of 90%, and CI holds it there (`make bench` runs the sign-off
coverage check with the testbench and the mutants). Every RTL change after the
freeze names its reason in its commit: a report, a review finding or a failing
test.

The design is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply, and the sign-off check `levels` reads N/A.

## Use

The test command, which CI runs:

    bash .ci/run

It runs the reference model's tests; `make bench` (sign-off's lock, design,
bench, coverage and mutants checks); the flow at full size through detailed
routing, the ECO stage and the final database (`make final`), in 7.5 minutes
on 4 threads at commit `c6cae3a` (runs/runs.rst, CI run time); the flow's own checks on the
routed layout (`make flow-check`: unconstrained endpoints, constraints that
match nothing, macros, supply pins, unrouted nets, router and antenna
violations, and negative slack that `signoff/pending` does not list); the
equivalence of the routed netlist with the RTL (`make eqcheck`);
`signoff run --early` on the placed layout (`make early`); the floorplan and
scan check (`make check`); the scan shift simulation of the routed netlist
(`make scan-sim`) and the four-state reset simulation (`make four-state`).

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off folder (`make handoff`, with the Liberty check), runs
`signoff run signoff/benguela_sga.toml` with every check in both modes at all
three corners, and then the flow checks and both simulations (28.5 minutes at
release 1.1 with `signoff run -j 10`). `make model` runs the protocol models and `make mutant-proofs`
the comparison of the two surviving mutants (both outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain; only its verdict SIGNOFF PASS signs the block off. The tools of each
flow step, their versions and options are in [tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [clocking](doc/clocking.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst) and [release notes](doc/release.rst)
