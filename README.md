# Benguela-SGA

Benguela-SGA is a sequence gap and burst-loss analyzer block for a fronthaul
tester. It takes two 64-bit descriptor lanes at 100 MHz, tracks the received
sequence numbers of 1,024 flows in four banks, declares each unfilled gap a
loss burst, and counts lost packets, bursts and burst and good-run lengths for
a host that reads and clears them over AHB-Lite. It is one flat level in
sky130hd with fourteen SRAM macros and about 57,000 cells at synthesis, and
81 groups of spare cells for fixes in metal alone. Release 1.4 is the first
such fix: a saturation flag and a revision field in `STATUS`, built from 15
spare cells and new wiring on met1 to met4 of the release 1.3 layout.

![layout](doc/layout.png)

The picture is the routed layout of commit `ce76be1` (release 1.4), metal 1
to 5, drawn from its GDS by `scripts/layout_picture.py` (`make picture`).

## Targets and results

The block is **signed off** on the specification's outline. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `ce76be1` (release
1.4, run record runs/r15_revision_1.rst), beside the lock folder, rebuilt the
release 1.3 base, held it to release 1.3's SHA-256, built the revision's
stages and ended with `SIGNOFF PASS benguela_sga: 30 passed`, the lock and
the `[frozen]` check against the base included; the flow checks, the scan
shift simulation and the four-state simulation passed after it. `signoff run
signoff/benguela_sga.toml --release` on the same build from commit
`ccf92e0` (the record added) ended `SIGNOFF PASS benguela_sga: 31 passed; not applicable: rebuilt, levels, faults`, with the lock, the `[frozen]` check and the record within its tolerances of runs/signoff.csv, in 20.6 minutes.

Figures are from that run (runs/r15_revision_1.rst, runs/signoff.csv)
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
| Metal only: cells, fill, places, ports, pins, outline, met5 and `via4` as in release 1.3 | no change | no change; 0 cells added, removed, resized or moved, 34 nets routed again | `frozen`, `make masks` |
| Base rebuilt from the frozen sources | release 1.3's final DEF and netlist | equal SHA-256 (DEF `7fe272e4`, netlist `af54d83b`), release and CI builds | `make base-check` |
| Patched layout, two clean builds | the same | equal SHA-256 (DEF `c0ae3815`, netlist `7de436b9`) | runs/r15_revision_1.rst |
| Power, func workload at tt | at most 95.0 mW | 93.3 mW (estimate: SRAM power from Liberty and the macro budget) | `power` |
| Cell area of the final layout | release 1.3's 708,705 um2, no cell added | 708,705 um2 | `size`, `frozen` |
| Setup, worst | at least +0.294 ns | +0.522 ns | `slack` |
| Hold, worst | at least +0.125 ns | +0.134 ns (release 1.3: +0.144) | `slack` |
| Insertion delay from the `clk_core` pin, core, bank and statistics trees | at most 4.0 ns | 3.958 ns (statistics, func, ss; the flag register's leaf) | `make clock-report` |
| Skew within each clock and on every path among the three | at most 0.6 ns | 0.401 ns within (bank, ss); 0.411 ns between (bank to stat, func, ss) | `make clock-report` |
| Skew on the paths into the clock gate enables | at most 0.6 ns | -1.299 ns (histogram gates), -1.151 ns (queue gates), -0.688 ns (SRAM port gates), ss; -0.492 ns at ff; missed | `make clock-report`, `signoff/pending` |
| The flag register on its nearest ungated leaf | insertion at most 4.0 ns, skew 0.6 ns | 3.958 ns at ss (estimate from the base 3.918 ns) | spare clock report, `make clock-report` |
| Port skew, clock slew and latency | the limits file; clock-pin slew at tt at most 130 ps | pass; clock-pin slew 126.8 ps at tt | `clocks` |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.36% (VPWR), 0.32% (VGND) | `ir` |
| DRC, LVS, antenna, router | clean | 0 DRC faults, LVS clean (SRAMs as black boxes), no antenna fault, no router violation | `drc`, `lvs`, `antenna`, `routing` |
| Equivalence, routed netlist with the RTL | proved | proved against the revision's RTL and its synthesized netlist (scan held off) | `equiv`, `rtl`, `make eqcheck` |
| Liberty views against the routed netlist | within 0.025 ns | within 0.007 ns | `make view-check` |
| Signal layers | met1 to met4 | met1 to met4 | `routing`, `make check` |
| Outline | 1.6:1, die at most 4,580,000 um2 | 2707.10 x 1691.84 um (1.600:1), 4,579,980 um2 | `goals`, `make check` |
| Starting utilization | 56% | 56.1% of all rows | `make check` |
| Utilization at placement, per region | at most 78% | 72.8% overall, none above 77.8% | `make check` |
| Global route of the base | no overflow | 10,503 tracks over the 20%-adjusted capacity, none short of free tracks; missed | route log, `signoff/pending` |
| Room beside the spares | global route usage below 100% in every gcell under a spare group | 46 of 81 groups at 100% or more, highest 125.0% (met3); a trial fix at the fullest group left 5 opens; missed | route stage report, `make trial`, `signoff/pending` |

## Closed and open

Closed: the specification, interface and review tables; the reference
model, its generated test cases and the protocol models; the RTL with four
banks (57,433 cells at synthesis), with the clock gates and access enables
of release 1.2 (57,582 cells with revision 1's patch); the self-checking
testbench with gate-level runs, locked for releases 1.2 and 1.3 and extended
for release 1.4; constraints for both modes; synthesis and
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
that rebuilds byte for byte from its commit; releases 1.0 to 1.3; metal
revision 1 (release 1.4): the `STATUS` flag and revision field in the
specification, model, bench and a patch of the frozen RTL, the change found
and mapped onto spare cells by script, the changed nets alone routed, the
masks it needs (`mcon`, met1 to met4 and their vias) and the `[frozen]` check
against the rebuilt base.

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
  groups raised the overflow without emptying their gcells. A trial fix at
  the fullest group (g028), routed with every other net held, ended with 5
  opens at the group's li1 pins (`make trial`, runs/r15_revision_1.rst),
  while revision 1 routed at groups of 93 to 118% once the spare choice
  weighed each group's usage.
- The paths into the clock gate enables reach a launch-to-gate skew of
  -1.299 ns (histogram gates), -1.151 ns (queue gates) and -0.688 ns (SRAM
  port gates) at ss: the gate's clock pin stands ahead of its registers by
  the gate and its local tree. Gate copies at the leaves of their registers'
  taps still led by the gate stage of 0.46 ns and took the statistics tree
  past 4.0 ns, and gates as trunk taps took the latest tap to 4.6 ns
  (runs/r12_gate_enable_skew.rst; design review P1, Q1, Q2). They are clock
  gating checks with setup slack in every mode and corner, and the early gate
  clock is on the safe side for hold.

Listed weaknesses:

- The flag register of revision 1 is a spare `dfrtp`, off the scan chains:
  about 70 stuck-at faults of it and of the gates that only it observes
  cannot be tested in scan capture (a count of cell pins, not a fault
  simulation). Its leaf is the statistics tree's latest, now 3.958 ns at ss,
  42 ps within the limit.
- The revision's mapping finds the base's nets by their function over
  random patterns; only the formal checks (sign-off `equiv` and `rtl`,
  `make eqcheck`) prove the result. A carry tap that passed 16,384 patterns
  in an earlier plan was wrong, and those checks caught it.
- Three control mutants survive sign-off's draw (survivors 91, 107 and 109):
  one only loads bank 3's push words while no push goes there, two change
  only the words of a free queue entry. No port shows them: `make
  mutant-proofs` (outside CI, 4.9 minutes) proves each equal to the
  original from reset, at the queue's and the ingress's ports (survivor 91
  in two halves joined over registered ports), by induction with an age
  check of the original queue, and two visible mutations fail the same
  comparisons at step 4. Survivor 27 (an entry's growth limit moved to 223)
  is now caught by a test that grows an entry past it in every queue slot.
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

Release 1.4 is metal revision 1 of release 1.3: the layout of commit
`ce76be1`, with the figures of its clean-checkout `make signoff`
(runs/r15_revision_1.rst) and the hand-off files that `make handoff`
rebuilds from it. It adds `STATUS` bit 1 `SATURATED` and bits 15:12
`REVISION` (reads 1) with 15 spare cells of groups g047, g048, g049 and g052
(3 `buf_4`, 2 each of `nor2_1`, `a21oi_1`, `nand3_1`, `nand2_1` and `inv_2`,
a `mux2_1` and a `dfrtp_1`) and 34 nets routed again; every cell, the fill,
met5, `via4`, the ports and the outline are release 1.3's. New masks:
`mcon`, met1, `via`, met2, `via2`, met3, `via3` and met4. Against release
1.3: setup +0.522 ns (+0.522), hold +0.134 ns (+0.144), insertion 3.958 ns
(3.935), power 93.3 mW (93.3), cell area 708,705 um2 (708,705), wire 4.194 m
(4.191). What stays open: the overflow and the room beside the spares, the
skew into the gate enables and the SRAMs' typical-only views; the three
surviving control mutants are proved invisible at the ports.

Release 1.3 is the layout of commit `7ee81f3` (runs/r14_release_1_3.rst),
release 1.2's design with 81 groups of spare cells, and stays buildable from
its commit; it is release 1.4's base, which `make base-check` rebuilds.
Release 1.2 is the layout of commit `f9cd95f` (runs/r11_release_1_2.rst), at
93.1 mW with clock gates on the queues and SRAM ports, and stays buildable
from its commit. Release 1.1 is the layout of commit `316f5ae`
(runs/r08_release_1_1.rst), on the specification's outline at 151.5 mW.
Release 1.0 is the layout of commit `30dcba0` on the 4.90 mm2 floorplan
(runs/r06_release.rst). It was not signed off: the outline goal failed it.

## RTL freeze

The RTL was frozen at commit `7e76762`. Release 1.2 changed it once, at
commit `deede03`, for the power work that run records r09 and r10 give the
reasons of. Release 1.3 did not change it. Release 1.4 leaves the frozen RTL
in `rtl/` as it is, so that the base rebuilds; its change, the `STATUS` flag
and revision field asked for after tape-out, is the patch
`eco/rev1/rtl.patch`, which `make rev-src` applies to a copy together with
the bench's patch. The testbench, with that patch, reaches 99.2% of the
RTL's lines and 98.4% of its branches against a limit of 90%, and CI holds it
there (`make bench`).

The design is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply, and the sign-off check `levels` reads N/A.

## Use

The test command, which CI runs:

    bash .ci/run

It patches the sources (`make rev-src`) and runs the reference model's
tests; `make bench` (sign-off's lock, design, bench, coverage and mutants
checks); the flow at full size through detailed routing, the ECO stage and
the final database of the base, the base check, and the revision's stages
(`make final base-check rev-final`); the mask report (`make masks`); the
flow's own checks on the released layout (`make flow-check`: unconstrained
endpoints, constraints that match nothing, macros, supply pins, unrouted
nets, router and antenna violations, negative slack and spare groups in full
gcells that `signoff/pending` does not list); the equivalence of the routed
netlist with the revision's RTL (`make eqcheck`); `signoff run --early` on
the placed base (`make early`); the floorplan, scan and spare check (`make
check`); the scan shift simulation of the routed netlist (`make scan-sim`)
and the four-state reset simulation (`make four-state`). At commit `ce76be1`
it passed 11 of 11 steps in 1,147 s on 4 threads, the layout step 549 s
(runs/runs.rst, CI run time).

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off folder (`make handoff`, with the Liberty check), runs
`signoff run signoff/benguela_sga.toml` with every check in both modes at all
three corners, and then the flow checks and both simulations (31.4 minutes at
release 1.4 with `signoff run -j 4`). `make trial` routes the trial fix at
group g028 and judges it with the mask report and the frozen check. `make model` runs the protocol models and `make mutant-proofs`
the proofs of the three surviving mutants (both outside CI).

The sign-off command `signoff` is a tool that the project needs and does not
contain; only its verdict SIGNOFF PASS signs the block off. The tools of each
flow step, their versions and options are in [tools/](tools/README.rst).

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst), [clocking](doc/clocking.rst) and [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst) and [release notes](doc/release.rst)
