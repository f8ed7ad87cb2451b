# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 57,000 cells at synthesis.

![layout](doc/layout.png)

The picture is the routed layout of commit `5cb57cd` (the same as that of `30dcba0`), metal 1 to 5, drawn from
its GDS by `scripts/layout_picture.py` (`make picture`).

## Targets and results

The block is **not signed off** (SIGNOFF OPEN). The specification's limits
hold the outline as a goal, a die of at most 4,580,000 um2, and the layout
has a die of 4,896,318 um2. `make signoff` in a clean checkout of commit
`30dcba0` (release 1.0, run record runs/r06_release.rst) rebuilt every stage
and ended with `SIGNOFF OPEN benguela_sga (not signed off): 28 passed; open:
goals`, and the flow checks, the scan shift simulation and the four-state
simulation passed after it. Every check but the outline goal passed. Three
floorplans at the outline were tried and missed (runs/r05_outline_trials.rst),
so this floorplan, which passes every other check, stays. The layout of
`30dcba0` is the same, byte for byte, as that of `5cb57cd`, which passed
sign-off before the goal was added (runs/r04_signoff.rst).

Figures are from that run (runs/r06_release.rst, runs/signoff.csv) unless the
row names another source, which was run on the same layout. Timing is
sign-off's, over both modes (func, shift) and the three corners (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), with the SRAMs'
typical-only views derated 10% either way, so paths through them are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s | 200.0 M/s | sign-off `bench`, run `test=workload` |
| Testbench, 12 runs; gate-level, 24 runs | all pass | 12 of 12; 24 of 24 on the synthesized and routed netlists | `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 99.2% and 98.4% | `coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `mutants` |
| Setup, worst | 0 ns | +0.292 ns | `slack` |
| Hold, worst | 0 ns | +0.064 ns | `slack` |
| Insertion delay from the `clk_core` pin, core, bank and statistics trees | at most 4.0 ns | 3.93 ns (stat, func, ss) | `make clock-report` |
| Skew within each clock and on every path among the three | at most 0.6 ns | 0.35 ns within (stat); 0.43 ns between (core to bank, shift, ss) | `make clock-report` |
| Port skew, clock slew and latency | the limits file | pass | `clocks` |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.54% (VPWR), 0.49% (VGND) | `ir` |
| Power, func workload at tt | reported | 152.6 mW (estimate: SRAM power from Liberty and the macro budget) | `power` |
| DRC, LVS, antenna, router | clean | 0 DRC faults, LVS clean (SRAMs as black boxes), no antenna fault, no router violation | `drc`, `lvs`, `antenna`, `routing` |
| Equivalence, routed netlist with the RTL | proved | proved (scan held off) | `equiv`, `rtl`, `make eqcheck` |
| Signal layers | met1 to met4 | met1 to met4 | `routing`, `make check` |
| Global route | no overflow | 2,377 tracks over the 20%-adjusted capacity, none short of physical tracks; missed | route log, `signoff/pending` |
| Outline | 1.6:1, die at most 4,580,000 um2 | 2799.56 x 1748.96 um (1.601:1), 4,896,318 um2, missed; best trial at the goal 2707.10 x 1691.84 um, 0.015 ns short of setup, 4.067 ns insertion | `goals`; runs/r05_outline_trials.rst |
| Starting utilization | 56% | 36.8% of all rows (41.9% without the pin strips), missed; 56.2% in the trials at the goal | `make check`; runs/r05_outline_trials.rst |
| Utilization at placement, per region | at most 65% | 48.2% overall, none above 57% | `make check` |

## Closed and open

Closed: the specification, interface and review table; the reference model,
its generated test cases and the protocol models; the RTL with four banks
(57,012 cells at synthesis), frozen; the self-checking testbench with
gate-level runs; constraints for both modes; synthesis and equivalence; the
floorplan with its pin strips, the power grid, eight scan chains stitched by
location with a buffered `scan_en`; placement; the project's clock trees;
routing on met1 to met4 with antenna repair by sign-off's rules; the final
database, GDS, LEF and Liberty views per corner; the clock and skew report;
the scan shift simulation of the routed netlist, the four-state reset
simulation and the flow's own checks; the post-route ECO stage; the hand-off
folder (`make handoff`: database, GDS, LEF, Liberty, netlists, SPEF,
standalone SDC and the clock report) with the Liberty check against the
routed netlist (`make view-check`); the integration notes; CI through
detailed routing; `make signoff` from a clean checkout; release 1.0.

Open, each with its figure in `signoff/pending`:

- The die is 4,896,318 um2 against the outline goal of 4,580,000 um2, and
  the starting utilization 36.8% against 56% (41.9% if the pin strips are
  left out, as the floorplan check did before). The three macro rows with
  their openings fix the core at 2779 um wide. Three floorplans at the goal
  (a die of 2707.10 x 1691.84 um, rows at 56.2%) were reviewed, placed and
  globally routed, and two routed with no router violation. The best ended
  0.015 ns short of setup after the ECO stage, with its statistics tree at
  4.067 ns from the `clk_core` pin against 4.0 ns and 11,504 tracks of
  global-route overflow. At 56% the placed logic fills 72% of the rows, in
  bands 160 um high, so the bands' east-west tracks run short and the clock
  trunks cross gaps without rows (runs/r05_outline_trials.rst; its scripts
  are runs/r05_trial_d.patch).
- Global routing ends with 2,377 tracks over the capacity that the 20% layer
  adjustment leaves, with no edge short of physical tracks, and detailed
  routing is clean. The overflow lies where a head macro's pins face a
  statistics macro's across a band, and in the middle row's 54 um channels.
  Lower placement densities made it worse, and the floorplans at the
  outline overflowed more (8,010 to 15,029 tracks).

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


## Release 1.0

Release 1.0 is the layout of commit `30dcba0`, with the figures of its
clean-checkout `make signoff` (runs/r06_release.rst) and the hand-off files
that `make handoff` rebuilds from it (doc/release.rst lists them). It is **not
signed off**. `signoff run signoff/benguela_sga.toml --release` on that build
ended `SIGNOFF FAIL benguela_sga (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults`: the release bars allow nothing open, and the outline goal kept it from passing (runs/r06_release.rst). What stays open, each with its figure: the outline goal
(die 4,896,318 um2 against 4,580,000 um2) and the starting utilization (36.8%
against 56%), limited by the macro rows (runs/r05_outline_trials.rst); the
global route overflow of 2,377 tracks with detailed routing clean; the two
surviving control mutants, whose proofs did not finish; and the SRAMs'
typical-only views.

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
routing, the ECO stage and the final database (`make final`), in 14 minutes
on 4 threads at commit `b80450b` (runs/runs.rst, CI run time); the flow's own checks on the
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
three corners, and then the flow checks and both simulations (41 minutes at
release 1.0). `make model` runs the protocol models and `make mutant-proofs`
the comparison of the two surviving mutants (both outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain; only its verdict SIGNOFF PASS signs the block off. The tools of each
flow step, their versions and options are in [tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [clocking](doc/clocking.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst) and [release 1.0](doc/release.rst)
