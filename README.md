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

Figures are from commit `7c5089f` unless a row names another run. The design
is **not signed off**: routing and the full sign-off run are still to come.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, strict bank rotation | at least 199 M/s | 200.0 M/s | bench `+test=workload` |
| Throughput, random flows | reported | 200.0 M/s | bench `+test=random` |
| Setup at ss, `clk_core` | 0 ns | -0.94 ns after placement, ideal clocks | r02_placement_margin |
| Setup at ss, `clk_bank`, `clk_stat`, `hclk` | 0 ns | met after placement | r02_placement_margin |
| Hold at ss and ff | 0 ns | not yet timed with a clock tree | |
| Insertion delay, core, bank and statistics clocks | at most 4.0 ns | not built yet | |
| Skew within and between the synchronous clocks | at most 0.6 ns | not built yet | |
| Outline | 1.6:1 | 2799.56 x 1748.96 um (1.601:1) | doc/floorplan.rst |
| Starting utilization | 56% | 41.2% (missed: see below) | doc/floorplan.rst |
| Static IR drop per rail | at most 3% | 0.54% estimate at placement | doc/floorplan.rst |
| Signal layers | met1 to met4 | set in the flow | |

## Closed and open

Closed: the specification, interface and review table; the reference model
and its generated test cases; the full RTL; the self-checking testbench (all
runs pass but the two random-start runs); the protocol models; constraints
for both modes; synthesis and equivalence of the synthesized netlist; the
floorplan, power grid, scan swap and stitching, and placement with its
floorplan check.

Open, each listed with its figure in `signoff/pending` or `tb/pending`:

- Random-start reset runs fail: registers behind the histogram clock gate
  and stopped divided clocks are not cleared in simulation by a minimum
  `rst_n`.
- `clk_core` misses by 0.94 ns after placement in the queue's one-cycle match.
- Starting utilization is 41.2% against 56%. The three macro rows fix the
  outline at 2779 um of core width, and the logic came out at 0.52 mm2 of
  cells, not the 0.9 mm2 the plan assumed.
- Mutants (21 of 30 and 11 of 20 caught) and coverage.
- Clock trees, routing, GDS, views and the full sign-off run.

## Use

The test command, which CI runs:

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/benguela_sga.toml
--only lock,design,bench`, the flow through placement, `signoff run --early`
on the placed layout, the floorplan check and the equivalence of the
synthesized netlist with the RTL. `make model` runs the protocol models
(outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain. The tools of each flow step, their versions and options are in
[tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst) and [floorplan](doc/floorplan.rst)
- [Runs](runs/runs.rst)
