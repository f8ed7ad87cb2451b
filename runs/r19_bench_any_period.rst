r19: the testbench at any core period, and the third and fourth mutant draws
============================================================================

The faster grade runs the same layout with ``clk_core`` at 9.0 ns. Sign-off
adds ``+period_ns`` from the design file to every bench run, and with
``design_111.json`` (release 2.1's design file with the core clock at
9.0 ns) every one of the 12 runs failed on release 2.1's RTL::

   BENCH FAIL ready high 18511.0 ns after rst_n rose, before the sweep can end (at 18571.5 ns)

The sweep, ready and availability bounds were nanoseconds for a 10 ns core
clock, and the specification gave the sweeps, the minimum reset lengths and
the acknowledge's settling in nanoseconds at 100 MHz. No RTL, constraint or
layout script changed in this work, and the layout and its figures are
release 2.1's (commit ``1939e85``).

Bounds in cycles
----------------

The specification now gives each figure once, in cycles of the clock that
sets it, with its value at both grades (*Benguela-SGA specification*, Reset
timing). The two figures that depend on ``clk_core`` and ``hclk`` are derived
for every ratio of the two that the grades and the bench's ``hclk`` periods
allow (24.93 to 25.17 ns): the acknowledge after ``hresetn`` is worst at the
smallest ratio (10.0 ns core, 24.93 ns ``hclk``: 9.42 of the 10 cycles of
``hresetn``), and the availability limit at the largest (9.0 ns core,
25.17 ns ``hclk``). The bench derives every bound that it checks, and every
wait that a figure of the specification sets, from the periods and phase of
its run. At 10.0 ns each bound is release 2.1's or tighter.

.. list-table:: Bounds of the bench (T core period, H ``hclk`` period)
   :header-rows: 1

   * - Bound
     - Release 2.1
     - Now
     - At 10.0 ns
     - At 9.0 ns
   * - ready high before the counter sweep can end
     - 20,480 ns
     - 2,048 T
     - 20,480 ns
     - 18,432 ns
   * - availability limit
     - 21,500 ns
     - 2,056 T + 4 H + 1 ns
     - 20,661 ns
     - 18,605 ns
   * - same, dividers bypassed
     - 6,000 ns
     - 513 T + 4 H + 1 ns
     - 5,231 ns
     - 4,718 ns
   * - first OKAY ``STATUS`` read
     - at or after 20,480 ns
     - address phase at or after the third ``hclk`` edge after core edge
       2055; one at the second edge must be answered ERROR
     - 20,590 to 20,625 ns
     - 18,536 to 18,570 ns
   * - ``rst_n`` length in the resets tests
     - 40 ns
     - 4 T, and every pulse checked against it
     - 40 ns
     - 36 ns
   * - ``hresetn`` length
     - 225 to 251 ns in the resets test
     - at least 10 H from any phase, every pulse checked
     - 250 ns
     - 250 ns
   * - throughput bar
     - 199.0 M/s
     - 1.99 descriptors a core cycle (0.995 with two banks)
     - 199.0 M/s
     - 221.1 M/s
   * - four-state ready limit
     - 21,500 ns
     - core edge 2058
     - 20,580 ns
     - 18,522 ns

The bench still waits in microseconds in a few places that bound no figure
of the specification (settling after traffic, the watchdog, time-outs of
lane and read loops); at 9.0 ns they are longer in cycles, never shorter.

The four-state bench takes its periods and the minimum reset lengths from
``make four-state`` (``FOUR_STATE_PERIOD_NS``, default 10.0). The scan shift
bench runs both clocks at 40 ns in both grades and had nothing tied to the
core period.

Runs
----

.. list-table:: Sign-off's function checks on the new bench
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/benguela_sga.toml --only lock,design,bench,coverage,mutants,gatesim --record``
       on release 2.1's build (10.0 ns), commit ``90ce81a``
     - 6 passed: bench 12 of 12 runs, coverage 99.19% of lines and 98.4% of
       branches, mutants 30 of 30 and 17 of 20 (survivors 91, 107, 109, as
       before), gatesim 24 of 24; throughput 200 M/s; 11 bench figures
       moved and were recorded (ready after reset 20,564 ns, as before)
   * - ``make grade-bench`` (9.0 ns, ``design,bench,coverage,mutants``)
     - 4 passed: bench 12 of 12, coverage 99.19% and 98.4%, mutants 30 of 30
       and 17 of 20; throughput 222.22 M/s; ready 18,508 ns after ``rst_n``
   * - ``make grade-gatesim`` (9.0 ns, release 2.1's synthesized and routed
       netlists)
     - 24 of 24 (12 runs on each netlist, from three random starts and all
       ones)
   * - ``make four-state`` at 10.0 and 9.0 ns, RTL and routed netlist, three
       reset orders
     - pass on the routed netlist of release 2.1 (``f8582be4``), no unknown
       control value or read data; the slave copy without its ``hreadyout``
       reset still caught
   * - ``make scan-sim`` on the same netlist
     - pass, 9,339 scan flops on eight chains, and the four chain faults
       (swap, cross, invert, cut) caught

The 12 runs take about 15 s of simulation together at either period
(release 2.1's bench: 7.9 s), within sign-off's 40 s.

Each bound was seen to fail at 9.0 ns on a copy of the RTL or the bench
that breaks it. ``make grade-copies`` applies each patch of
``tests/cases/`` to a copy of the checkout, runs the bench at 9.0 ns and
fails if a copy passes or fails without its expected line:

.. list-table:: Copies that must fail at 9.0 ns
   :header-rows: 1

   * - Copy
     - Runs failing
     - Line
   * - ``grade_copy_available_early`` (RTL: the slave sees the available
       level one statistics cycle early)
     - 12 of 12
     - ``STATUS answered OKAY to a transfer taken at the second hclk edge
       after the sweep can end, 18536.3 ns after rst_n rose``
   * - ``grade_copy_available_late`` (RTL: eight statistics cycles late,
       which the old 21,500 ns limit passed)
     - 12 of 12
     - ``statistics not available 18687.3 ns after rst_n rose``
   * - ``grade_copy_throughput_1p9`` (RTL: 1.9 descriptors a cycle)
     - 4 of 12
     - ``throughput_mps 211.19 below 221.1``
   * - ``grade_copy_sweep_10ns`` (bench: sweep bound at 20,480 ns)
     - 12 of 12
     - ``ready high 18508.0 ns after rst_n rose, before the sweep can end``
   * - ``grade_copy_reset_10ns`` (bench: ``rst_n`` minimum at 40 ns)
     - 5 of 12
     - ``rst_n low for 36.0 ns, below its minimum of 4 core cycles``
   * - ``grade_copy_hresetn_short`` (bench: ``hresetn`` one cycle short)
     - 3 of 12
     - ``hresetn low for 225.0 ns, below its minimum of 10 hclk cycles``
   * - ``seed2_mutant_09`` (statistics reset synchronizer's first stage)
     - 12 of 12
     - ``ready high at core edge 2053 after rst_n rose, loaded before edge
       2056``
   * - ``seed2_mutant_20`` (a queue's newest-entry term)
     - 1 of 12
     - ``entry opened by lane 0 after 9 fillers, bank 2: read of 0x3018
       returned 0x00000001, expected 0x00000000``
   * - ``mode_change_divider_reset`` (the divider's synchronizer ignores
       ``rst_n``)
     - 12 of 12
     - ``ready rose 18510.2 ns after rst_n, against 18492.2 ns``

The four-state bench's new ready limit was seen to fail once by hand on
``tests/cases/four_state_copy_ready_late.patch`` (the available level, and
with it ready, one statistics cycle late), RTL, order ``together``:
``ready still low 18530 ns after rst_n`` at 9.0 ns and ``ready still low
20589 ns after rst_n`` at 10.0 ns; the unpatched RTL passes at both.

Third draw
----------

Release 2.1's ``--seed 3`` draw left survivors 4, 22 and 25, and control
survivors 95, 97, 105 and 106. Each patch stands in ``tests/cases/``
(``seed3_mutant_NN.patch``) against release 2.1's RTL.

.. list-table:: Survivors of the third draw
   :header-rows: 1

   * - Survivor
     - At the ports
     - Answer and evidence
   * - 25, a queue's lane 0 prepend term
     - another flow's number one below an entry's start joins it
     - ``+test=throughput_2lane,queue_neighbours``: ``neighbours of an entry
       opened by lane 0 after 8 fillers, bank 3: read of 0x047c returned
       0x0091ef4c, expected 0x0091ef4b``
   * - 105, a queue's lane 1 append term
     - lane 1 cannot fold into its flow's newest entry, so a stored number
       is counted late
     - the same run: ``neighbours of an entry opened by lane 1 after 1
       fillers, bank 2: read of 0x3018 returned 0x00000001, expected
       0x00000000``
   * - 97, a counter pipeline's turn register
     - after a host slot bank 0 goes first, so the two banks of one pipeline
       stop taking turns
     - ``+test=fifo_storm,pipeline_turns``: ``pipeline 0 turns: read 68 of
       flow 360 gave 319 bursts, the other flow 304 before and 316 after``
   * - 22, a queue entry's start bit
     - set only while the entry is neither valid nor next to be taken
     - ``make seed3-proofs``: equal at the queue's ports (23 s and 128 s)
   * - 95, the statistics unit's control page decode
     - widens a page that the slave never addresses
     - ``make seed3-proofs``: equal wherever a register access starts (abc
       pdr, under 1 s); a variant that also takes the histogram page fails
       at step 528
   * - 106, the bank reset's bypass in test mode
     - with the dividers bypassed the bank domain leaves reset two edges
       late; the head sweep still ends before the counter sweep that gates
       ready and the available level
     - ``make seed3-proofs``: proved on the whole block for the mutant (17 s)
       and the original (14 s); a bank domain held in reset fails at step 5
       and a 16-cycle counter sweep at step 33
   * - 4, bit 30 of one run histogram bin's adder input
     - shows once bin 22 holds 2^30 counts, over a billion runs of 48 to 55,
       which no bench run can give; the interface specifies 32-bit
       saturating bins and leaves nothing free
     - missed. As a unit-level check only, ``make seed3-proofs`` starts every
       bin of the histogram unit at any value and compares its read data with
       the bin rules: the original passes (11 s) and the mutant fails at the
       first increment
   
The proof of survivor 106 checks the bank registers that have a reset, the
finished head sweep and that nothing reaches the banks before the available
level rises; that the rest of the bank state is equal is argued from the
sweeps, not proved, and nothing was proved for scan shift, where the mutant
takes the bank reset from a chain flop. The decode proof of survivor 95 runs
the slave and the statistics unit on one clock, as the second draw's did.

Writing ``queue_neighbours`` showed that with ``test_mode`` high and
``scan_en`` low the queues never hand a range to the engines, since the bank
phase that times the drain is not seen with the dividers bypassed. The
specification now says that descriptor traffic is defined in func only
(*Benguela-SGA specification*, Modes).

Fourth draw
-----------

A new ``--seed 4`` draw on the bench above caught 27 of 30 and 19 of 20, at
its bars, and left four survivors, each answered by a bench test (patches
``tests/cases/seed4_mutant_NN.patch``):

.. list-table:: Survivors of the fourth draw
   :header-rows: 1

   * - Survivor
     - At the ports
     - Answer and evidence
   * - 6, a burst FIFO's free count
     - three free entries read as two, so the engine waits while one event
       is queued with the pipeline full; the FIFO never overflows, and a
       burst storm shows it only in when ready falls, which no rule fixes to
       the cycle
     - ``+test=fifo_storm,pipeline_turns,bank_rate``: 384 separate ranges to
       each bank alone, one burst in four updates, must be taken at one range
       per bank cycle (*Benguela-SGA specification*, Pipeline): ``bank 3 took
       384 ranges with a burst in every fourth in 912 core cycles, more than
       one range per bank cycle`` (734 unpatched)
   * - 19, a queue's lane 1 prepend term
     - lane 1 prepends into the entry that lane 0 folds into in the same
       cycle even when either is a resync or the entry is full
     - ``+test=throughput_2lane,queue_neighbours,queue_pairs``: ``opened by
       lane 0 after 8 fillers, resync second, bank 1: read of 0x3014
       returned 0x00000019, expected 0x0000001a``
   * - 32, a queue's newest-entry term
     - lane 0's entry stays the newest when lane 1 opens another entry of
       the same flow, so a later number folds in ahead of a resync
     - the same run: ``pairs opened by lane 0 after 11 fillers in rotation
       0, bank 1: read of 0x3014 returned 0x0000000b, expected 0x0000000c``
   * - 101, a queue's pair count term
     - an entry that lane 0 opens for a consecutive pair gets a count of one,
       so a number is lost
     - the same run: ``after 6 fillers in rotation 0, bank 0: read of 0x0700
       returned 0x00714e5e, expected 0x00714e5d``

``queue_pairs`` reaches every entry of every bank for the kind of fault of
survivor 19, but entries 0 to 12 only for those of 32 and 101, since ingress
pushes a pair only while four entries are free; whether entries 13 to 15
can take such a pair at all was not checked. ``bank_rate`` sends to one bank
at a time and says nothing of intake when both banks of a pipeline have
events.

Draws on the final bench
------------------------

Each draw was run again, as a new draw, on the final bench (commit
``90ce81a``, ``--only design,bench,coverage,mutants`` with its own
``--out``); the default draw is the one of the recorded run above.

.. list-table:: Mutant draws at 10.0 ns
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - default
     - 30 of 30 (1 proved equivalent)
     - 17 of 20
     - control 91, 107, 109 (``make mutant-proofs``)
   * - ``--seed 2``
     - 25 of 30, under the bar of 26
     - 20 of 20
     - 10, 22, 26, 28, 30 (answered in run record r17)
   * - ``--seed 3``
     - 28 of 30
     - 18 of 20 (1 proved equivalent)
     - 4, 22; control 95, 106
   * - ``--seed 4``
     - 30 of 30
     - 20 of 20 (1 proved equivalent)
     - none

At 9.0 ns the default draw (``make grade-bench`` on the same commit) also
catches 30 of 30 and 17 of 20, with the same survivors.

Not run or not checked
----------------------

Sign-off's other checks were not run again, since the RTL, constraints and
layout are release 2.1's. The ``--seed 2``, ``3`` and ``4`` draws were not
run at 9.0 ns. ``make seed2-proofs`` and ``make mutant-proofs`` were not run
again (no RTL changed); ``make seed3-proofs`` passed on release 2.1's RTL
(6 minutes). The access stall of 8 to 11 ``hclk`` cycles that the interface
notes give was not measured at 9.0 ns.
