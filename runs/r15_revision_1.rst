r15: release 1.4, metal revision 1 of release 1.3
==================================================

Release 1.4 adds the ``SATURATED`` flag and the ``REVISION`` field to
``STATUS`` on the release 1.3 layout, with spare cells and signal wiring
alone. The frozen RTL and the scripts of the base stay as they were; the RTL
and bench changes are the patches of ``eco/rev1`` (*Benguela-SGA integration
notes*, Revision 1).

Base
----

The base is rebuilt by the ordinary stages from the frozen sources, and
``make base-check`` compares it with release 1.3:

.. code-block:: text

   benguela_sga.def: OK    7fe272e4371bb333515c0d60a6ded2126b1e3b58c0f5893f1fddc923fc5ba8f3
   benguela_sga.v: OK      af54d83b0e9fd3a0116683071472f9fad6c31ff0b2650740e3d344c288b6c4f3

The sources are kept as the frozen files plus patches rather than as a copy
of release 1.3's RTL or a checkout of its commit: the requirements keep a
frozen design's RTL and scripts as they are for an ECO, the base then
rebuilds by construction, and a clean clone needs no history.

What changes
------------

``scripts/eco_map.py`` compares the new RTL's netlist with the base's
synthesized netlist register by register over random patterns:

.. code-block:: text

   registers: 9343 in the new netlist, 9342 in the base
   added: u_stats.saturated$_DFFE_PP0P_
   removed: none
   next state changed: u_stats.host_rdata[12]$_DFFE_PP_, u_stats.host_rdata[1]$_DFFE_PP_
   outputs changed: none

The patch needs nine signals of the base. Seven are nets of the routed
netlist (the two event slots, the two all-ones terms of the burst counts,
the register start, the control page and the ``STATUS`` word decode); the
two carries gated by their event slot exist only as a ``nor2`` over two nets
each. The flag register and eleven gates sit on spares of groups g047,
g048, g049 and g052, with three ``buf_4`` on long wires (15 cells: 3
``buf_4``, 2 each of ``nor2_1``, ``a21oi_1``, ``nand3_1``, ``nand2_1`` and
``inv_2``, one ``mux2_1`` and one ``dfrtp_1``). Bit 1 of ``host_rdata`` takes
a ``mux2`` into its D pin. Bit 12 keeps its ``o21ai_0``, whose ``B1`` input is
now held low on a ``STATUS`` load. The flag register takes the statistics
leaf ``clknet_leaf_4_ctap_stat_2_2_clk`` and the statistics reset net of
``u_stats.slot_clear[0]``, and stays off the scan chains (below).

Attempts
--------

Each layout below was routed by the revision's stages and judged by
sign-off's timing, electrical and logic checks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - Failure
     - Cause and fix
   * - first plan, gates at the centroid of all the pins of their nets
     - setup -0.754 ns at ss into the flag (flow report)
     - an ``a21oi_1`` drove 240 um of congested wire (3.1 ns); spare
       ``buf_4`` on outputs that run far
   * - spare flop with net ``rev1_saturated``
     - ``equiv``: ``host_rdata[1]`` differs; the spare flop and
       ``u_stats.saturated`` have no partner
     - the flop's output net takes the RTL register's name
   * - patterns with one bias for every leaf in a chunk of 64
     - ``equiv`` and ``rtl``: ``u_stats.saturated`` differs; ``make
       eqcheck`` finds no relation
     - a pipeline 1 carry tap matched the carry on all 16,384 patterns but
       not in every state; each register bus now draws its own bias, 65,536
       patterns, and pairs are chosen by how near their nets lie
   * - gates near the drivers of their inputs
     - ``electrical``: 250 fF on the ``sdfrtp_1`` of ``slot_event[0]``, 126
       fF on a ``nand2_1``
     - each signal takes the copy of its net with a pin nearest the gate
   * - pair chosen, spare in g051 (118% on met3)
     - a short between the two inputs of the carry ``nor2`` that the router
       left; the route stage now fails on any violation of a routed net
     - a spare's distance is weighed with its group's global-route usage
   * - bit 12 through a ``nor2`` beside the flop
     - ``electrical``: 1.30 ns of slew on the ``o21ai_0`` that drives the old
       next state (26.6 fF limit, 60 um to the nearest spare)
     - the patch gates that gate's ``B1`` input, driven by an ``o21ai_1``
   * - output buffers above 200 um, ``buf_2`` or ``buf_4``
     - ``electrical``: 1.13 ns on a ``nand2_1`` over 130 um, 1.07 ns on a
       ``buf_2`` over 366 um
     - outputs above 100 um get a ``buf_4``
   * - every touched net routed in full
     - hold +0.122 ns at ff on bank to statistics paths into the flag's leaf
       (release 1.3: +0.144)
     - a net that only gains a pin keeps its wiring; the clock leaf kept 65
       of its 71 shapes and hold returned to +0.134 ns

The route stage holds 71,167 nets as special wiring; the scratch router
reports 24 violations between held shapes (patches widened by one
manufacturing grid step so that the database takes them, and spacings that
it reads from special wiring) and none on the 34 routed nets. The final
stage checks the spliced wiring with the real shapes: no router violation,
no antenna violation, no wiring fault.

Masks
-----

``make masks`` compares the drawn layers of the two GDS files, cells
included:

.. code-block:: text

   layer    changed polygons  changed um2
   li1                     0        0.000
   mcon                  227        2.273
   met1                 2918      155.647
   via                   369        8.303
   met2                 2131      125.444
   via2                  124        4.960
   met3                  528      247.755
   via3                  117        4.680
   met4                  209      358.368
   via4                    0        0.000
   met5                    0        0.000
   masks changed: mcon, met1, via, met2, via2, met3, via3, met4
   nets: 34 routed again, 0 other nets with other wiring

li1 shows no change in the drawn layout: the ``mcon`` landing pads of the
new wiring lie inside the cells' own li1 pins. The report fails when a
frozen layer changes, seen on a copy of the patched DEF with one met5 strap
moved by 2 um (``result: FAIL frozen layer met5 changed``).

Clock and reset of the flag
---------------------------

The spare clock report gives the flag register's nearest ungated
statistics leaf (driver 121 um away) and its arrivals at ss, on the base
before the fix as the estimate and on the patched layout as measured:

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaf ``clknet_leaf_4_ctap_stat_2_2_clk`` at ss
     - Flag register at ss
   * - release 1.3 (estimate)
     - 3.915 to 3.918 ns
     - no clock
   * - release 1.4 (measured)
     - 3.952 to 3.958 ns
     - 3.958 ns

The leaf was already the statistics tree's latest. Its new branch and pin
add 0.04 ns, so the tree now ends at 3.958 ns at ss (release 1.3: 3.935),
42 ps within the 4.0 ns limit, and at 1.436 ns at ff. The skew within the
statistics tree is 0.377 ns at ss (release 1.3: 0.358) and on the crossings
at most 0.411 ns (bank to statistics), both within 0.6 ns, in both modes.
The flag's reset is the net of ``u_stats.slot_clear[0]``, 54 um away, in the
fanout of the statistics reset synchronizer behind its test mux.

The flag register is not scanned: a spare ``dfrtp`` has no scan input, and
putting it on a chain would take a spare ``mux2`` and change a chain's
length and the scan shift test's expectations. In scan capture its stuck-at
faults, those of the gates that only it observes (the two carry ``nor2``,
the two ``a21oi``, their ``buf_4`` and the ``nand3``) and the flag inputs of
the ``mux2`` and the hold ``nand2`` cannot be tested: at most about 70 of
the block's stuck-at faults, each cell pin stuck at 0 and at 1. The scan
shift simulation of the patched netlist passes through all eight chains.

Bench
-----

The bench and the model changed only where a ``STATUS`` read carries the
flag or the revision, and in new tests. Every changed existing line:

.. list-table::
   :header-rows: 1

   * - File and line (frozen bench)
     - Change
     - Reason
   * - ``tb/sga_tb.sv`` 201
     - ``directed_saturation_flag`` joins the directed cases
     - the flag's case file runs under ``+test=directed``
   * - ``tb/sga_tb.sv`` 504
     - ``STATUS`` reference value gains ``0x1000`` and the flag in bit 1
     - ``REVISION`` reads 1, and ``SATURATED``
   * - ``tb/sga_tb.sv`` 517, 518
     - a read and clear of a saturated field sets the cleared reference to
       the total
     - the reference word must drop to zero after clearing a saturated
       word; no existing test does this, so no expectation moves
   * - ``tb/sga_tb.sv`` 527
     - ``STATUS`` joins the addresses whose read clears
     - a ``STATUS`` read clears the reference flag
   * - ``tb/sga_tb.sv`` 905, 907
     - ``fabric_reset_release`` takes an optional delay (default the old one)
     - the sweep of ``hresetn`` over a ``STATUS`` read holds it exactly 250 ns
   * - ``tb/sga_tb.sv`` 1011
     - cases are read from the folder that ``+cases`` names (default
       ``tests/cases/``)
     - the revision's cases lie in the patched copy
   * - ``tests/cases/directed_read_clear.case`` 14
     - ``expect 3004 00001041``
     - generated by ``model/gen_cases.py`` from the new model
   * - ``tests/test_model.py`` 344, 367
     - ``0x1041``, ``0x1021``
     - ``REVISION`` reads 1
   * - ``model/sga_model.py`` 238
     - ``STATUS`` carries ``REVISION`` and ``SATURATED`` and the read clears
       the flag
     - the specification's ``STATUS``

Every other ``STATUS`` expectation comes from the reference value, so after
every reset and in ``check_globals`` it is ``0x1041``, and ``0x1043`` after
flow 71 of ``directed_scenarios`` saturates.

New tests, all in ``+test=directed`` or ``+test=coalesce``: a case that
brings lost and burst counts exactly to their limits in both pipelines
(``STATUS`` stays ``0x1041``) and one event past each; set and clear in each
pipeline for lost and burst counts; a sweep of the ``STATUS`` read's start
over 28 trials per pipeline that must switch once from "clear, then set" to
"set, then clear", the trial before the switch being the same-cycle case;
``hresetn`` alone in traffic (flag kept, read in the first ``hclk`` cycle
after it) and ``rst_n`` alone (ERROR in the first cycle, flag cleared); a
sweep of ``hresetn`` over every cycle of a ``STATUS`` read (cycles 0 to 2
kept the flag, 3 to 8 cleared it unseen, 9 on completed); the revision
field; and an entry grown to 255 sequence numbers in each of the 16 entries
of every bank, which shows survivor 27 of release 1.3's draw. Six faults
planted in copies of the statistics unit (clear winning the same cycle, the
read returning the new value, a count reaching its limit setting the flag,
pipeline 1's term missing, the burst term missing, no clear by ``rst_n``)
were each caught.

Sign-off's draw on the patched sources caught 30 of 30 mutants and 17 of
20 control mutants (one of each proved equivalent). Survivors 91, 107 and
109 remain; ``make mutant-proofs`` now proves each equal to the original at
the ports from reset (the queue's for 107 and 109, the ingress's and the
queue's for 91), by induction over cycles with an age check of the original
queue, in 4.9 minutes, and two visible mutations fail those comparisons at
step 4. The release 1.1 proofs had not finished because the solvers met the
age ring's counting; a cut point of that script matched nothing.

Trial at the fullest group
--------------------------

``make trial`` routes a fix that is measured and never released at group
g028 (125% on met3 in release 1.3's global route): an inverter pair into the
next-state net of the nearest queue register
(``g_bank[0].u_queue.entry_start[151]``, 33 um away) and a spare flop on the
nearest ungated leaf of the core tree. With every other net held, detailed
routing ended with five opens, one on each routed net, at the li1 pins of the
group's cells: the router reached none of the pins through the held met1
above them.

.. code-block:: text

   nets routed: 6
   router violations on the routed nets: 5
   router violations with held nets alone: 24
   antenna violations: 0
   masks changed: mcon, met1, via, met2
   nets: 6 routed again, 0 other nets with other wiring

The frozen check passed on that layout (7 of 7, met5 and ``via4``
unchanged); it judges cells and layers, not connectivity. The ``spare_room``
row of ``signoff/pending`` stays open with this measurement.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``ce76be1`` beside the lock folder, at 4 flow threads with ``signoff run -j
4``, rebuilt the base (``make base-check`` passed), built the revision's
stages, the GDS, the views, the clock reports, the spare table and spare
clock report and the hand-off folder with its Liberty check, ran the
sign-off command with every check in both modes at the three corners, and
then the flow checks and both simulations, in 31.4 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 395 s
   PASS  rtl          6 of 6 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  slack        48 of 48 items passed, 378 s
   SIGNOFF PASS benguela_sga: 30 passed; not applicable: rebuilt, levels, faults, record
   all checks passed
   scan-sim: PASS
   four-state: PASS

``signoff run signoff/benguela_sga.toml --release`` on the same build from
commit ``ccf92e0`` (the record added) ended, in 20.6 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  mutants      3 of 3 items passed, 1234 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS benguela_sga: 31 passed; not applicable: rebuilt, levels, faults

The frozen check counted 0 cells added, removed, resized or moved and 34
nets routed again. The CI script on a second clean clone of ``ce76be1``
passed 11 of 11 steps in 1,147 s. Its base had release 1.3's SHA-256 and its
patched layout the release build's:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.3
     - Release build of ``ce76be1``
     - CI build of ``ce76be1``
   * - base final DEF
     - ``7fe272e4...``
     - ``7fe272e4...``
     - ``7fe272e4...``
   * - base routed netlist
     - ``af54d83b...``
     - ``af54d83b...``
     - ``af54d83b...``
   * - patched DEF
     -
     - ``c0ae3815...``
     - ``c0ae3815...``
   * - patched routed netlist
     -
     - ``7de436b9...``
     - ``7de436b9...``

.. list-table:: Release 1.3 against release 1.4 (sign-off and the clock report)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, hold
     - +0.522, +0.144 ns
     - +0.522, +0.134 ns
   * - Insertion, statistics tree at ss
     - 3.935 ns
     - 3.958 ns
   * - Power at tt, func workload
     - 93.3 mW
     - 93.3 mW
   * - Cell area
     - 708,705 um2
     - 708,705 um2
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Routed wire
     - 4.191 m
     - 4.194 m

Not checked
-----------

The flag's faults in scan capture are not counted by a fault simulator; the
figure above counts cell pins. The scratch router's 24 violations between
held shapes are artifacts of the held form and were not examined one by one;
the final stage's check on the real shapes is clean. The arrival of the flag
register rests on the spare clock report and the clock report; the SRAM
paths into the carries are estimates (typical-only views).
