r06: release 1.0, sign-off of 30dcba0
======================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``30dcba0`` (beside the lock folder, so the lock was compared), with
``signoff run -j 6``. It rebuilt every stage from the RTL, now with the ECO
stage between routing and the final database, built the GDS, the views, the
clock report and the hand-off folder with its Liberty check, ran sign-off
1.6d with every check in both modes at the three corners, and then the flow
checks and both simulations. The ECO stage found nothing to change, and the
final DEF is the same, byte for byte, as that of ``5cb57cd`` (run record
r04), so every figure in ``runs/signoff.csv`` is unchanged.

The verdict is SIGNOFF OPEN, since the limits now hold the outline goal and
the floorplan misses it. Every other check passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 298 s
   PASS  clocks       22 of 22 items passed, 508 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  lvs          11 of 11 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1620 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.8963e+06 (at most 4.58e+06)
   SIGNOFF OPEN benguela_sga (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (sign-off, worst over modes and corners)
     - +0.292 ns, +0.064 ns
   * - Die, core
     - 4,896,318 um2, 4,800,440 um2
   * - Cell area, wire length
     - 705,787 um2, 4.342 m
   * - Power (func workload, tt, estimate)
     - 152.6 mW
   * - Synthesized cells
     - 57,012

The sign-off run took 27 minutes at ``-j 6``, the DRC deck most of it, and
the whole target 41 minutes. The flow checks and both simulations ran on a
second build of the same commit: a ``make handoff-doc THREADS=2`` in that
checkout during the sign-off run rewrote the synthesis stamp, whose content
holds the thread count, so the make call after sign-off rebuilt every stage at
4 threads. Its final DEF is again the same, byte for byte. The tables of the
integration notes were written by that ``make handoff-doc`` from the first
build.

Release run
-----------

``signoff run signoff/benguela_sga.toml --release -j 10`` on the same build,
with its own output folder, took 23 minutes. The release bars allow nothing
open, so the pending outline goal failed it, and only that:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1358 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.8963e+06 (at most 4.58e+06)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL benguela_sga (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The record check found every figure within 2% of ``runs/signoff.csv``. The
row that kept the release open is ``benguela_sga:goals:die_area_um2`` of
``signoff/pending`` (run record r05 gives the floorplans tried at the goal).
The DRC and LVS notes say what neither checked: the inside of the SRAMs, which
are the kit's black boxes, and metal density.
