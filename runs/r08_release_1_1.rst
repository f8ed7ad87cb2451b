r08: release 1.1, sign-off of 316f5ae on the outline
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``316f5ae`` (beside the lock folder, so the lock was compared), at the
default 4 flow threads with ``signoff run -j 10``. It rebuilt every stage from
the RTL on the outline floorplan of run record r07, built the GDS, the views,
the clock report and the hand-off folder with its Liberty check, ran sign-off
1.6d with every check in both modes at the three corners, and then the flow
checks and both simulations. The whole target took 28.5 minutes, the DRC deck
20 of them. The final DEF is the same, byte for byte, as that of trial H7 in
run record r07, whose figures the documents give.

The verdict is SIGNOFF PASS, with the die on the outline goal:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        48 of 48 items passed, 197 s
   PASS  clocks       22 of 22 items passed, 361 s
   PASS  ir           2 of 2 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 525 s
   PASS  lvs          11 of 11 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow checks passed (every endpoint constrained, 14 macros placed, every
supply pin on the grid, 71,503 nets routed, no router or antenna violation,
no negative slack), and so did the scan shift simulation through all eight
chains and the four-state simulation, which also caught its own planted fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r06)
     - Release 1.1
   * - Die
     - 2799.56 x 1748.96 um, 4,896,318 um2
     - 2707.10 x 1691.84 um, 4,579,980 um2
   * - Starting utilization
     - 36.8%
     - 56.2%
   * - Setup, hold (sign-off, worst over modes and corners)
     - +0.292 ns, +0.064 ns
     - +0.294 ns, +0.146 ns
   * - Insertion from ``clk_core``, worst tree at ss
     - 3.93 ns
     - 3.873 ns (bank)
   * - Clock-pin slew at typical, worst
     - passed, figure not kept
     - 144.8 ps
   * - Static IR drop, VPWR and VGND
     - 0.54%, 0.49%
     - 0.71%, 0.61%
   * - Power (func workload, tt, estimate)
     - 152.6 mW
     - 151.5 mW
   * - Cell area, routed wire
     - 705,787 um2, 4.342 m
     - 698,321 um2, 4.319 m
   * - Global route overflow
     - 2,377 tracks
     - 10,688 tracks
   * - Mutants, control mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The record option wrote the run's figures to ``runs/signoff.csv``. The
integration notes' tables were written afterwards by
``make handoff-doc HANDOFF_COMMIT=316f5ae`` on the same build (the recorded
``runs/signoff.csv`` left the checkout modified, so the commit is named);
the Liberty check passed with 0.004 ns as its largest difference against
0.025 ns.

Release run
-----------

``signoff run signoff/benguela_sga.toml --release -j 10`` on the same build,
with its own output folder, took 20.5 minutes. The release bars allow
nothing open, and every check passed, the recorded figures included:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 164 s
   PASS  clocks       22 of 22 items passed, 342 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  lvs          11 of 11 items passed, 776 s
   PASS  drc          3 of 3 items passed, 1227 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not run
----------------

``make model`` and ``make mutant-proofs`` run outside the sign-off target and
were not run for this release; the protocol models and the RTL are unchanged
since release 1.0, and the two control mutants' proofs stay unfinished. The
global-route overflow stays in ``signoff/pending`` with its cause, and
detailed routing is clean.
