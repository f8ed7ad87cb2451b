r20: the window jump from inside the oldest gap
===============================================

A coalesced range can start inside a flow's oldest gap, cover range 0 with
duplicates and end beyond offset 255. The range engine declared range 0's
whole gap for such a window jump and moved the head past range 0, so the
received numbers between the range's start and range 0 were counted lost,
and on the replay late. With head ``h`` and ``h+254`` stored, ``h+253`` and
a duplicate ``h+254`` in one cycle and ``h+255`` in the next fold into the
range ``(h+253, 3)``, and release 2.1 reads:

.. code-block:: text

   BENCH FAIL jump from inside a gap, flow 40, head 65400, phase 0: FLOW_COUNT[40] reads 0x001000fe, the rules give 0x001000fd
   BENCH FAIL jump from inside a gap, flow 40, head 65400, phase 0: LATE_COUNT[0] reads 0x00000002, the rules give 0x00000000
   BENCH FAIL jump from inside a gap, flow 120, head 65450, range of 106: FLOW_COUNT[120] reads 0x001000c8, the rules give 0x00100096

The engine now declares a burst of the range's offset ``d`` when ``d`` is
below range 0's offset, advances the head to the range's start, lowers every
stored offset by ``d``, clears the run and the age and replays the range
(*Benguela-SGA specification*, Range engine, Update, step 3). The reference
model, the bench's own reference and the specification follow. The change
adds one 8-bit compare and a select on the first range's offset, end and
length ahead of the shift subtractors, 367 cells at synthesis (sign-off's
count 57,749 against 57,382).

Tests
-----

Two model tests compare the coalesced range with one update per descriptor
and fail on the old model. The bench run ``jump_inside_gap`` (joined to the
run ``coalesce,queue_newest``, so the bench keeps 12 runs) drives the case
above at eight heads, two flows a bank, in both bank phases, and a range of
106 that starts inside a gap of 200, and checks ``FLOW_COUNT``,
``LATE_COUNT`` and the histogram bins against the specification's rules.
The old engine, restored by ``tests/cases/jump_inside_gap_old_engine.patch``,
fails 61 checks of that run at 10.0 and 9.0 ns and passes the other 11, and
``make grade-copies`` runs it as its tenth copy. Without the new run the
bench reached 98.25% of lines and 97.58% of branches on the new RTL, since no
other run reaches the new branch; with it 99.21% and 98.39%.

The change was reviewed after its RTL was written (*Benguela-SGA design
review*, J1 to J4). A range that starts at or inside range 0 still counts
range 0's duplicates late on its replay (J2); that is left open with the
restart rule that would close it.

Layout
------

The new RTL was laid out from synthesis with release 2.1's scripts, and
these runs led to the release layout:

.. list-table:: Runs to the new layout
   :header-rows: 1

   * - Commit
     - Stage reached
     - Failure
     - Change that followed
   * - ``896df09``
     - route stage
     - ``antenna scan: 2 pins still break the rule after diodes and buffers``
     - a fifth scan (``334c46b``)
   * - ``334c46b``
     - route stage
     - one pin left: a second ``buf_4`` beside a round-1 buffer's input read
       3,694 against 3,652 allowed
     - two more diodes before a buffer (``a5fb015``)
   * - ``a5fb015``
     - route stage
     - one pin left: 4,997 against 4,712 with four diodes, 5,141 after a
       second buffer
     - such a buffer is swapped for ``buf_8`` (``2a927dd``)
   * - ``2a927dd``
     - final database and clock report
     - statistics tree at 4.004 ns (func, ss), over the 4.0 ns limit
     - leaf drivers one size up in the ECO stage (``c1a5950``)
   * - ``c1a5950``
     - final database and clock report
     - 4.013 ns
     - the tree builder with inverters alone (``0ce4ba5``); the ECO step
       taken out again (``a18df76``)
   * - ``0ce4ba5``
     - sign-off
     - 
     - 

In each run the main detailed route ended with one met4 short at (620.4,
1056.9) um, on the north edge of statistics macro 0, among wiring that is held until the spare
blockage is lifted, and the router then left out its own antenna repair
(release 2.1's router added 745 jumpers there). The project's antenna scan,
which applies sign-off's rules, then listed 900 pins (923 at ``0ce4ba5``),
against 7 on release 2.1, and at ``2a927dd`` gave them 1,800 diodes and 92
buffers in its first two rounds. The short was gone after the first antenna
round. Two
buffer inputs of round 1 stayed over the side-area ratio after their diodes,
at the end of long met3 and met4 wires: a buffer beside a buffer input leaves
the same wire on the same gate area, and more diodes raise the allowed ratio
slowly (4,365 with two diodes and 4,712 with four on the second pin). A ``buf_8`` has three times the gate
area of a ``buf_4``, and swapping the listed antenna buffer for it closed both
pins. Release 2.1's route stage needed three scans and no swap, so the new
loop would leave it as it was; that was not run.

The statistics tree of ``2a927dd`` ended at 4.004 ns, and every register
later than 3.911 ns was a burst histogram bin. Placement had put the 1,024 bins in a
strip of 264 by 691 um along the west edge (release 2.1: 540 by 190 um), and
the tree builder gave them 39 ``clkbuf_16`` leaves of 26 bins behind four
``clkinv_8`` and one ``inv_12``: 1.298 ns from the gate to the latest bin,
against 1.117 ns for the run histogram's 1,024 bins, built from inverters in
four levels.
The tree stage's latest tap was that gate at 3.696 ns (release 2.1: 3.528 ns,
the run histogram's gate), and the taps are balanced to the latest.

Timed on the routed layout with sign-off's parasitics, larger leaf drivers
took 0.017 ns off, a larger first inverter under the gate added 0.16 ns, and
``buf_16`` or ``clkbuf_8`` leaves 0.02 ns. With the drivers resized in the
ECO stage and their nets routed again, the clock report read 4.013 ns, so
that step was taken out. A buffer stage takes about twice an inverter's time
at the slow corner, which is why the trunks repeat with inverters, and with
inverters alone in the builder's list the tree stage's latest tap came to
3.593 ns and the routed statistics tree to 3.852 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``a18df76``
ended:

.. code-block:: text

   SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS slack: setup and hold not negative in func, shift at both corners, or pending
   PASS antennas: no antenna violation on the final database
   scan shift: PASS
   four-state: PASS

in 65.5 minutes, 38.1 of them in the sign-off command, which wrote the
record in runs/signoff.csv.

The same command in a checkout of ``0ce4ba5``, whose build held the
synthesis, floorplan and placement of the earlier runs (equal inputs), ended
``SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and the flow checks, the scan shift simulation and
the four-state simulation passed after it. Its ECO stage held the late gate
step of ``c1a5950``, which found no gate to act on, and both builds give the
final DEF ``e846c207`` and the routed netlist ``f623b414``.

.. list-table:: Release 2.1 and release 2.2 (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, hold
     - +0.466 ns, +0.209 ns
     - +0.368 ns, +0.210 ns
   * - Latest clock pin, core, bank and statistics trees (func, ss, clock report)
     - 3.689, 3.694, 3.796 ns
     - 3.638, 3.692, 3.852 ns
   * - Skew within a tree, over all three in shift, across trees
     - 0.360, 0.468, 0.318 ns
     - 0.375, 0.494, 0.264 ns
   * - Skew into the queue, histogram and SRAM port gate enables (ss)
     - -1.226, -1.045, -0.591 ns
     - -1.227, -1.230, -0.546 ns
   * - Clock-pin slew at tt, clock report and sign-off
     - 121.6, 124.9 ps
     - 112.9, 124.3 ps
   * - Power, func workload at tt (estimate)
     - 94.1 mW
     - 93.8 mW
   * - Cells at synthesis, cell area
     - 57,382, 719,259 um2
     - 57,749, 731,229 um2
   * - Antenna diodes, antenna buffers (um2)
     - 183, 23
     - 4,715, 830
   * - Routed wire
     - 4.265 m
     - 4.310 m
   * - Global route overflow
     - 13,958 tracks
     - 11,600 tracks
   * - Regions after the tree stage above 78%
     - 78.6, 79.0, 78.2%
     - 78.7% (south band)
   * - Static IR drop, VPWR and VGND
     - 0.36%, 0.32%
     - 0.34%, 0.30%
   * - Liberty views against the routed netlist
     - within 0.009 ns
     - within 0.005 ns

``make trial`` on that layout picked g055 (125% on met3), g025 (the most
metal over its pins, 7.2% on met1) and g029. g025 routed with no violation
on its nets, g029 ended with 5 router violations and g055 with 63, and all
three passed the frozen check. Other nets' met1 covers a spare pin in 22 of
81 groups (25 on release 2.1).

Mutant draws
------------

On the new RTL and bench, sign-off's default draw catches 30 of 30 and 17 of
20 with the same three control survivors as before (91, 107 and 109). The
other draws were run again with ``signoff run --only mutants --seed N``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - ``--seed 2``
     - 25 of 30 (under the 85% bar)
     - 20 of 20
     - 10, 22, 26, 28 and 30, as on release 2.1 (run record r17)
   * - ``--seed 3``
     - not drawn
     - not drawn
     - the check stops before it draws
   * - ``--seed 4``
     - 30 of 30
     - 20 of 20
     - none

The ``--seed 3`` check stops in its first step, which runs the bench on the
RTL as Yosys reads it with no mutant on:

.. code-block:: text

   error run: with no mutant on, run test=random_start,verilator+rand+reset+2,verilator+seed+3 of sga_tb does not pass on the RTL as Yosys reads it: BENCH FAIL ready high while rst_n is low (at 5.0 ns), after: outputs before any reset: ready 01

The same run passes on the RTL and on both netlists. Its random start left
the ready registers at 01, and from the RTL the likely cause is that the
core reset synchronizer's output also started low: ``rst_n`` then falls
without a falling edge at the ready registers' asynchronous clear, which the
simulator acts on only at the first clock edge, where the bench samples
ready before the clear. A cell's clear acts on the level. This was reasoned
from the RTL and the log and not traced in a waveform. The draw changed
because the change to the engine changed the netlist that the check builds,
and with it the random start values. It is listed as a miss.

Other checks
------------

The ``--seed 3`` draw could not run (above). ``make seed2-proofs`` and
``make seed3-proofs`` pass on this RTL (run in the build of ``0ce4ba5``,
whose RTL is release 2.2's), each with its visible variants failing as they
must. ``make grade-gatesim`` passes 24 of 24 runs at 9.0 ns on release 2.2's
synthesized and routed netlists, and ``make grade-bench`` and ``make
grade-copies`` pass with the bench of ``681b66f``. ``make mutant-proofs`` was
not run again; it reads the queue and ingress, which are unchanged. The
111.1 MHz grade was not built again on this RTL, and release 2.1's route
stage was not run with the new antenna loop.
