r11: release 1.2, sign-off of f9cd95f on the outline
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``f9cd95f`` (beside the lock folder, so the lock was compared), at the
default 4 flow threads with ``signoff run -j 10``. It rebuilt every stage from
the RTL, built the GDS, the views, the clock report and the hand-off folder
with its Liberty check, ran sign-off 1.6d with every check in both modes at
the three corners, and then the flow checks and both simulations. The whole
target took 33.7 minutes, the DRC deck 23 of them. The final DEF is the same,
byte for byte, as that of the last trial of run record r10.

An earlier clean-checkout run, of commit ``5f54a68``, stopped in the hand-off
step: the Liberty check read the arcs of ``haddr[7]`` and ``haddr[9]`` up to
0.044 ns away from the routed netlist (tolerance 0.025 ns), because timing
repair had taken their port buffers into the logic and the ports drove about
800 um of wire themselves. The ECO stage of ``f9cd95f`` buffers such inputs
beside their pins (five of them), and the check then passed within 0.005 ns.

The verdict is SIGNOFF PASS, with the die on the outline goal:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 156 s
   PASS  slack        48 of 48 items passed, 208 s
   PASS  power        4 of 4 items passed, 347 s
   PASS  clocks       22 of 22 items passed, 389 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  mutants      3 of 3 items passed, 613 s
   PASS  lvs          11 of 11 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow checks passed (every endpoint constrained, 14 macros placed, every
supply pin on the grid, 72,186 nets routed, no router or antenna violation,
no negative slack), and so did the scan shift simulation through all eight
chains, with its four planted faults caught, and the four-state simulation,
which also caught its own planted fault. The clock reports passed in both
modes at ss, tt and ff, with the skew into the gate enables of the queue and
histogram gates reported as open under ``clock_gate_enable_skew``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r08)
     - Release 1.2
   * - Power, func workload at tt (estimate)
     - 151.5 mW
     - 93.1 mW
   * - Setup, hold (sign-off, worst over modes and corners)
     - +0.294 ns, +0.146 ns
     - +0.474 ns, +0.125 ns
   * - Insertion from ``clk_core``, worst tree at ss
     - 3.873 ns (bank)
     - 3.933 ns (statistics)
   * - Clock-pin slew at typical, worst
     - 144.8 ps
     - 118.2 ps
   * - Static IR drop, VPWR and VGND
     - 0.71%, 0.61%
     - 0.36%, 0.32%
   * - Cell area, routed wire
     - 698,321 um2, 4.319 m
     - 694,207 um2, 4.169 m
   * - Global route overflow
     - 10,688 tracks
     - 5,969 tracks
   * - Coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - Mutants, control mutants caught
     - 30 of 30, 18 of 20
     - 29 of 30, 17 of 20

The record option wrote the run's figures to ``runs/signoff.csv``. The
integration notes' tables were written afterwards by
``make handoff-doc HANDOFF_COMMIT=f9cd95f`` on the same build, and the
layout picture by ``make picture``. The IR feed points, written by
``scripts/power_sources.py`` from the final DEF, are those of release 1.1,
since the grid did not change.

Release run
-----------

``signoff run signoff/benguela_sga.toml --release -j 10`` on the same build,
with its own output folder, took 23.9 minutes. The release bars allow
nothing open, and every check passed, the recorded figures included:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 191 s
   PASS  clocks       22 of 22 items passed, 370 s
   PASS  power        4 of 4 items passed, 493 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  lvs          11 of 11 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1423 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults

Equivalence
-----------

``make signoff`` does not run ``make eqcheck``. The CI run of the release
documents (commit ``0333059``) found that eqcheck gave no answer on the
routed netlist of ``f9cd95f`` in its 1,800 s budget (``INCONCLUSIVE``, no
relation between the registers found), while sign-off's own ``equiv`` and
``rtl`` checks had passed on it and eqcheck proved the synthesized netlist in
13 s. The difference is the seven copies of the queue gates that the clock
tree makes. Commit ``7c20558`` joins the copies back to their gates in the
copy of the netlist that eqcheck reads, after checking that each takes the
gate's clock, enable and test enable through buffers alone, and eqcheck then
proved the same routed netlist in 15 s. The layout is unchanged.

What was not run
----------------

``make model`` and ``make mutant-proofs`` run outside the sign-off target and
were not run for this release, beyond the visible mutation of the mutant
comparison, which still fails at step 5. The global route overflow and the
skew into the gate enables stay in ``signoff/pending`` with their causes, and
detailed routing is clean.
