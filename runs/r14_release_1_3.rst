r14: release 1.3, the tape-out base with spare cells
=====================================================

Release 1.3 adds 81 groups of spare cells to the layout of release 1.2 so
that a fault found after tape-out can be mended in metal alone, and keeps the
function, the ports, the clocks, the modes, the outline and the macro rows.
The RTL did not change.

First build
-----------

The first full build with the spares (the spare script of ``80656ac`` and the
route stage's room report) went through every stage, and a whole
``make signoff`` on it passed every check but the record, which still held
release 1.2's cell area. Two of the release's own marks failed there:

.. code-block:: text

   tree   clock       sinks      min     mean      max     skew
   bank   clk_bank     2919    3.602    3.854    4.056    0.453
   FAIL tree bank: insertion 4.056 ns over 4.000
   stat   clk_stat     2260    3.844    3.942    4.069    0.225
   FAIL tree stat: insertion 4.069 ns over 4.000

The tree builder had given a 500-register bank tap an ``inv_6`` of fanout one
below its root and seventeen leaves under one ``clkinv_16`` (latest tap 4.166
against 4.029 ns in release 1.2), and the balance padded every other tap up to
it. With the builder's cell list held to the strong clock cells (``clkinv``
and ``clkbuf`` of 16 and 8, ``inv_16``, ``inv_12``, ``buf_16``, commit
``c4ca2b5``) the same placement gave 3.936 ns. That build's sign-off then read
setup at +0.285 ns, under release 1.1's +0.294 ns, on a descriptor input
(``desc0_data[12]``) behind a ``buf_4`` with a 0.63 ns edge. The ECO stage had
begun at +0.501 ns there, and its one round, run to mend slews within 10% of
their limit, had taken the path to +0.254 ns, since the setup margin of 0.05
ns let it. With the margin at 0.35 ns the same round resizes six cells and
ends at +0.501 ns.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``7ee81f3`` at the default 4 flow threads with ``signoff run -j 4``
rebuilt every stage, built the GDS, the views, the clock reports, the spare
table and spare clock report and the hand-off folder with its Liberty check,
ran the sign-off command with every check in both modes at the three
corners, and then the flow checks and both simulations. It took 31.5
minutes. The clone stood away from the lock folder, so ``lock`` read N/A
there. ``signoff run signoff/benguela_sga.toml --release`` on the same build
from a clone of ``bb6be85`` (the record and the pending rows added) beside
the lock folder gave the verdict below, in 22.4 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  power        4 of 4 items passed, 393 s
   PASS  lvs          11 of 11 items passed, 655 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  mutants      3 of 3 items passed, 1339 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS benguela_sga: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record run itself ended ``SIGNOFF PASS benguela_sga: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record``.

The flow checks passed (the spare room as pending), and so did the scan
shift simulation through all eight chains with its planted faults caught,
and the four-state simulation. The clock reports passed in both modes at ss,
tt and ff, with the gate-enable skew reported as open, and the spare clock
report passed at ss and ff. The Liberty check passed within 0.007 ns.

The IR check's feed points, read again from the final DEF of the release
build by ``scripts/power_sources.py``, are those of release 1.2: the grid
did not change, so ``signoff/benguela_sga.toml`` kept its 49 ``VPWR`` and 50
``VGND`` points.

Two clean builds
----------------

The final DEF and the routed netlist of the release build are the same, byte
for byte, as those of a second clean clone of ``7ee81f3`` that ran the CI
script (``.ci/run``, empty ``HOME``, 4 threads, 9 of 9 steps passed in 857 s).
A third clean clone, of ``165d1ab`` with the release documents on top, ran
the CI script again (9 of 9 in 878 s) and gave the same final DEF:

.. code-block:: text

   7fe272e4371bb333515c0d60a6ded2126b1e3b58c0f5893f1fddc923fc5ba8f3  final/benguela_sga.def (release build)
   7fe272e4371bb333515c0d60a6ded2126b1e3b58c0f5893f1fddc923fc5ba8f3  final/benguela_sga.def (CI build)
   af54d83b0e9fd3a0116683071472f9fad6c31ff0b2650740e3d344c288b6c4f3  final/benguela_sga.v (release build)
   af54d83b0e9fd3a0116683071472f9fad6c31ff0b2650740e3d344c288b6c4f3  final/benguela_sga.v (CI build)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r11)
     - Release 1.3
   * - Power, func workload at tt (estimate)
     - 93.1 mW
     - 93.3 mW
   * - Cell area (sign-off)
     - 694,207 um2
     - 708,705 um2: spares 12,770, clock tree +190, other logic and
       repair +1,538
   * - Spare cells
     - none
     - 81 groups, 1,701 cells, 12,770 um2; every logic cell within 99.3 um
       of a complete group
   * - Routed wire
     - 4.169 m
     - 4.191 m
   * - Global route overflow (20% adjustment)
     - 5,969 tracks
     - 10,503 tracks, detailed routing clean
   * - Spare groups in gcells at 100% or more
     -
     - 46 of 81 (highest 125.0%, met3)
   * - Setup, hold (sign-off, worst over modes and corners)
     - +0.474 ns, +0.125 ns
     - +0.522 ns, +0.144 ns
   * - Insertion from ``clk_core``, worst tree at ss
     - 3.933 ns (statistics)
     - 3.935 ns (statistics)
   * - Skew within a tree, across trees (ss)
     - 0.372 ns, 0.394 ns
     - 0.398 ns, 0.413 ns
   * - Gate-enable skew at ss: histogram, queue, SRAM port gates
     - -1.277, -1.099, -0.576 ns
     - -1.303, -1.153, -0.686 ns
   * - Clock-pin slew at typical, worst
     - 118.2 ps
     - 126.8 ps
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.36%, 0.32%
   * - Utilization at placement, overall and worst region
     - 71.8%, 77.5%
     - 72.8%, 77.8% (south east end)
   * - Coverage, mutants (all, control)
     - 99.2%, 98.4%; 29 of 30, 17 of 20
     - 99.2%, 98.4%; 29 of 30, 17 of 20

The power rose by 0.2 mW, of which the spares' leakage is part. The SRAM gate
skew grew because the trees were balanced to a different latest tap; it is
covered by the same pending row as the other gates. The overflow rose from
5,969 to 10,503 tracks with the spares and the tree builder's cell list,
within the range that small placement changes give (run record r13), and
detailed routing stays clean.

Not done
--------

No trial metal-only fix was routed on this base, so the ``[frozen]`` check
has not judged one yet, and the spare clock report rests on arrivals at the
nearest leaves, not on a routed connection. The overflow, the room beside
the spares and the gate-enable skew stay in ``signoff/pending`` with the
figures above.
