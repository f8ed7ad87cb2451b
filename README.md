# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 56,000 cells.

![layout](doc/layout.png)

The picture is the placed layout of commit `3bdfdf7`.

## Targets and results

Figures are from commit `a81076b`, each from the run it names. The design is
**not signed off**: the clock trees, routing, GDS and the full sign-off run
are still to come, so no timing below includes a clock tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s | 200.0 M/s | `signoff --only bench`, run `test=workload` |
| Throughput, random flows | reported | 200.0 M/s | same, run `test=random` |
| Testbench, 12 runs | all pass | 12 of 12 | same |
| Mutants, all and control | 85% and 70% | 30 of 30, 18 of 20 | `signoff --only mutants` |
| Setup at ss after placement, ideal clocks | 0 ns | `clk_core` +1.04, `clk_bank` +2.64, `clk_stat` +2.19, `hclk` +7.87 ns | runs/r02_placement_margin |
| Hold at ss and ff | 0 ns | not timed with a clock tree; `hresetn` removal -0.26 ns with ideal clocks | runs/r02_placement_margin |
| Insertion delay, core, bank and statistics clocks | at most 4.0 ns | no tree built yet | |
| Skew within and between the synchronous clocks | at most 0.6 ns | no tree built yet | |
| Outline | 1.6:1 | 2799.56 x 1748.96 um (1.601:1) | doc/floorplan.rst |
| Starting utilization | 56% | 41.2%, missed | doc/floorplan.rst |
| Utilization at placement, per region | at most 65% | 54.3% overall, none above 65% | `make check` |
| Static IR drop per rail | at most 3% | 0.54% estimate at placement | doc/floorplan.rst |
| Signal layers | met1 to met4 | set in the flow | `make check` |

## Closed and open

Closed: the specification, interface and review table; the reference model
and its generated test cases; the protocol models; the full RTL with four
banks (55,836 cells at synthesis); the self-checking testbench; constraints
for both modes; synthesis and equivalence of the synthesized netlist; the
floorplan, power grid, scan swap and stitching of eight chains, and placement
with its floorplan check and `signoff run --early`.

Open, each with its figure in `signoff/pending`:

- Starting utilization is 41.2% against 56%. The three macro rows fix the
  core at 2779 um wide, and the logic came out at 0.52 mm2 of cells, not the
  0.9 mm2 that the plan assumed.
- A probe outside the run list (`+test=random_start +seed=108`) fails on a
  fault of the bench's own traffic, not of the design.
- Two control mutants survive (a queue count bit and the queue count's
  reset), within the bars, and have no test yet.
- Clock trees, routing, GDS, hand-off views, the clock and skew report, the
  scan shift simulation of the netlist, the four-state reset simulation and
  the full sign-off run in both modes. Coverage is not yet part of CI.
- Flat timing across a hierarchy does not apply: the design is one flat
  level.

## Use

The test command, which CI runs:

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/benguela_sga.toml
--only lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed layout, the floorplan check and the equivalence of the
synthesized netlist with the RTL. `make model` runs the protocol models
(outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain. The tools of each flow step, their versions and options are in
[tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
