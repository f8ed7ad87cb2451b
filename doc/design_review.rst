Design review
=============

The plan of Benguela-SGA was reviewed before design work against the
requirements alone, and a second time later by reading the plan and the
requirements, with nothing run. Each row gives the failing case that was shown,
its severity, the fix now in the specification, and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) and the
reference model's cases in ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A binary two-bit divider raises the statistics clock where the bank
       clock falls, so bank-to-statistics paths get 10 ns in silicon while
       STA times them at 20 ns.
     - serious
     - The statistics flop toggles only at edges where the bank flop rises.
     - assertion in ``sga_clock_gen`` in every run; skew report per clock
       pair
   * - 2
     - Divider outputs read as data by core logic arrive 1 to 3 ns before the
       core leaves, breaking the skew limit and needing hold delay at ff.
     - serious
     - The divider drives only the two bypass muxes and has its own reset
       synchronizer. Core logic samples a toggle flop on the bank tree.
     - floorplan check (divider flops have no data loads); skew report
   * - 3
     - A read and clear in the slot after an event of the same flow reads the
       old word, so the event is lost; a clear before an event is undone.
     - serious
     - Every slot, event or host access, forwards from the previous slot's
       result, and a clear forwards zero.
     - ``clear_race``
   * - 4
     - ``rst_n`` during a host access left ``hreadyout`` low for the reset and
       the sweep; after ``hresetn`` alone a stale acknowledge completed the
       next access.
     - serious
     - Statistics available level synchronized into ``hclk``, ERROR while it
       is low, request only while the synchronized acknowledge is low, no
       reset on the read data register.
     - ``resets``
   * - 5
     - With age limit 8, losses at 10 and 17 and arrivals after 20, the
       reordered 17 was declared lost because the age did not restart; an age
       counted in updates changed with coalescing.
     - serious
     - The age counts sequence numbers beyond the oldest gap and restarts when
       that gap is filled or declared.
     - ``directed`` (worked case), ``coalesce``
   * - 6
     - The engine's decision at edge e sees the burst FIFO after e-1, and
       three ranges in flight can push, so five events can meet four entries.
     - serious
     - No new range while fewer than three entries are free.
     - ``fifo_storm``
   * - 7
     - A turned 256x32 macro lays its met4 supply bars parallel to the met5
       straps, leaving it unconnected.
     - serious
     - Every macro keeps its long edges horizontal, in three macro rows.
     - floorplan check (orientations); sign-off grid checks
   * - 8
     - The 200 M/s mark holds only for a strict bank rotation. Random flows
       make queue occupancy drift and cost about 2%.
     - serious
     - The sustained run uses a strict bank rotation and must reach 199 M/s.
       A random-flow run reports its own figure.
     - ``workload`` (``FIGURE throughput_mps``), ``random``
   * - 9
     - The first floorplan's east band held two engines and the statistics
       unit at 62 to 76% local utilization.
     - serious
     - Floorplan redrawn; utilization is checked per region.
     - floorplan check at placement; congestion map at global route
   * - 10
     - With flow 7 queued as [1000, 1002) and a resync at 998, the descriptor
       999 folded into the older entry and 1000 was later declared lost.
     - minor
     - A descriptor folds only into the newest queued entry of its flow, and
       never prepends to a resync entry.
     - ``directed`` (resync fold case)
   * - 11
     - A window jump reports several gaps as one burst.
     - minor
     - First accepted as the rule. Reversed by the second review (row S3):
       a jump now declares one gap per update and replays its range.
     - ``directed`` (jump cases)
   * - 12
     - Edge-row macros left their outer pins a 15 um strip.
     - minor
     - Edge rows stand 40 um from the core edge and neighbours at least 50 um
       apart.
     - floorplan check
   * - 13
     - The plan misplaced some macro pins (port 1's address of the 256x32,
       port 0's clock of the 512x32).
     - minor
     - The floorplan script reads pin sides from the LEF by query.
     - floorplan check
   * - 14
     - In scan shift the bypassed divided trees arrived about 0.57 ns early
       against the core tree.
     - minor
     - The bypass inputs and the core clock pass a delay cell matched to the
       divider's clock-to-output.
     - skew report in both modes; shift-mode hold at ff

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Counted from the ``clk_core`` pin, ready's 3.2 ns is gone once the tree
       takes 4.0 ns.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       as the sign-off limits define them, so the chip's tree must be balanced
       to the block's leaves. The block's insertion delay is published in the
       integration notes for that purpose, and is kept as short as the
       floorplan allows.
     - sign-off port timing after the clock tree
   * - S2
     - Read as a signed difference, an outage of 40,000 packets put the next
       packet behind the head, so it and 25,535 more were counted late and
       no loss was reported.
     - serious
     - Late means at most 256 behind the head. Every other number is ahead at
       an unsigned 16-bit distance.
     - ``directed`` (long outage case); model test (d)
   * - S3
     - A window jump merged separate bursts and dropped received runs (bursts
       of 1 and 289 reported as one of 290; a run of 26 reported as 1).
     - serious
     - A jump declares the oldest gap, advances past the stored range behind
       it, and replays its range until it fits.
     - ``directed`` (jump cases with 0 to 4 stored ranges); model tests (b),
       (c)
   * - S4
     - ``hresetn`` after the statistics side captured a request reset the
       address flops, so a read and clear could clear another flow.
     - serious
     - Address, command and write data registers have no reset and load only
       when a request starts. ``hresetn`` must be at least 10 ``hclk`` cycles.
     - ``resets`` (``hresetn`` in each step of the handshake)
   * - S5
     - The first transfer after ``hresetn`` was lost in the slave's reset
       synchronizer.
     - serious
     - The AHB-facing flops use ``hresetn`` directly, its release timed as a
       recovery check. The synchronizers from the statistics side have no
       reset.
     - ``resets`` (access in the first cycle after ``hresetn``)

Floorplan review at the outline
-------------------------------

The floorplan plan for the 4.58 mm2 outline (*Benguela-SGA floorplan*) was
reviewed before layout against the requirements and the plan alone, with the
kit's SRAM and cell LEF and Liberty files for pin positions, track pitches and
delays. The review worked the pin and track counts through each gap and
channel, the rows against the cells, the clock tree's reach and the grid over
every macro. The trials named in the last column are recorded in the run
record of the outline trials (``runs/r05_outline_trials.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The pin strips (three rows each, 43,850 um2) counted as rows but hold
       only pin buffers and the clock generator, so the logic rows were 58.9%
       full at synthesis and about 77% at placement, and the 78% region limit
       stood only 1 to 2.5 points above their mean.
     - serious
     - The strips shrink to the rows the pin cells need (one or two), and the
       rows are solved again to 56% over all rows. The region limit is kept
       and measured on the placed layout.
     - trials A, B and E, ``make check`` (72.0% overall, regions 67.2% to
       77.3% in trial A; 79.2% in one region of trial E)
   * - F2
     - A placement density of 0.66 with one site of padding lies below the
       padded utilization of these rows (about 77%), which the placer refuses.
     - serious
     - Density 0.90 with one site of padding. Padding 0 at density 0.85 was
       tried and overflowed more.
     - trials A and B
   * - F3
     - With the read ports of the middle row toward their own band, 164 macro
       inputs (write data, masks, addresses) faced the other band, each wire
       crossing a middle gap and running up to 300 um along the macro.
     - serious
     - The middle row is turned R0, MX, R0, MX, so its write ports face their
       own band, and the two or three inputs left on each read side get a pin
       buffer in the other band.
     - trials A to D
   * - F4
     - The plan's words gave ``clk1`` of the edge macros a data buffer in the
       strip.
     - minor
     - Clock pins are never buffered by the pin-cell step (the script skips
       clock nets and ``clk*`` pins), and the plan now says so.
     - placement log (``pin cells``)
   * - F5
     - No insertion budget was stated, and the estimate of 2.9 to 4.5 ns
       straddles the 4.0 ns limit, with 420 um unbuffered spans where the
       trunk leaves the generator through the south entry.
     - minor
     - The south entry gets rows from the strip to the band, which the placer
       keeps free for the clock trunks (trial D). Without them the trees
       reached 4.46 ns at the tree stage (trial A), with them 3.94 ns (trial
       B). The routed trial D still missed the limit (4.067 ns), which keeps
       the outline open.
     - trials A, B, D, F and G; ``make clock-report``
   * - F6
     - The IR figures were stated at 1.8 V and on the first outline's rows.
     - minor
     - Restated at 1.60 V on the new rows.
     - sign-off ``ir``
   * - F7
     - A pin strip could miss the met5 straps, leaving its rails without a
       via4 path.
     - minor
     - The strips span the core, so the met4 straps at 55.2 um cross them and
       run on through the gaps into the bands' grid. The final stage's supply
       check and sign-off cover every cell's supply pins.
     - final stage ``supply.rpt``, sign-off ``pdn``
   * - F8
     - The plan described the 32x512's pins as those of the 32x256 (35 pins on
       the read side, 40 inputs on the write side, ``clk0`` on the west edge,
       10 and 6 pins on the short edges).
     - minor
     - Both masters are described separately.
     - none needed (document)
   * - F9
     - The south entry lies 265.9 um east of the middle, not 276 um, which the
       plan did not state as a departure from mid-south.
     - minor
     - Figure corrected and the reason stated.
     - ``make check`` (pin sides)
   * - F10
     - The check's message named the bands where the plan said the core edge.
     - minor
     - The message follows the ``EDGE_ROW_READ`` setting.
     - ``make check``

Review of release 1.0
---------------------

Release 1.0 was reviewed against the requirements, its run records and the
outline goal, and the findings below were answered on the outline floorplan
of trial D (run records r05 and r07).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The divided trees spend about 1.2 ns at ss in the divider flop and the
       root mux before the tree starts, and at the outline the statistics tree
       reached 4.067 ns against the 4.0 ns limit.
     - serious
     - The root buffer goes on the tree whose latest tap ends earlier before
       it goes in, the bypass delay cells match the divider at ss, no
       repeater is added for trunk parity, the histogram gates stand at the
       centre of their registers, and local trees take up to 50 sinks a leaf.
       The divider flop keeps its size: a ``dfrtp_2`` starts the divided
       roots 0.02 to 0.05 ns earlier, a ``dfrtp_4`` later. The trunk wires take 0.01 to 0.04 ns a segment against about
       0.3 ns for the stage, so no wider wiring rule was given.
     - trials H1 to H7, ``make clock-report`` (3.873 ns at most)
   * - R2
     - The worst setup paths of trial D at ss were short by 0.015 ns after the
       ECO stage.
     - serious
     - The 20 worst endpoints were read: all are queue match-and-merge paths,
       18 from the ingress push registers, lengthened by a broadcast buffer
       tree through all four queues, by derating on clock paths that part near
       the root, and by detours round the overflow. Lower insertion and an ECO
       stage that repeats rounds to a 0.05 ns margin closed them.
     - trials H2 to H7, ``slack`` (+0.208 ns in the flow)
   * - R3
     - The global router's wire estimate fills the band tracks at the outline,
       so moving the same placement does not remove the overflow.
     - serious
     - The routed wire was classed by unit (queues 27%, descriptor
       distribution 16%, engine to macros 12%). Bounds for the queues could
       not be given, because the place-and-route tool keeps a region's area
       for its group alone. The 65,000 um2 of buffers and sizes that
       timing-driven placement adds were kept, since without them the place
       stage missed setup at 3,140 endpoints. The overflow stays listed.
     - run record r07, ``signoff/pending``
   * - R4
     - The 65% region limit at placement cannot hold at 56% starting
       utilization.
     - minor
     - The limit is 78%, between the densest region that routed clean (77.3%)
       and the lowest that was not routed (79.2%).
     - ``make check`` failed on a 79.8% placement (trial H3)
   * - R5
     - The floorplan document gave no count for three macro rows, though
       macros stacked in a column keep their orientation too.
     - minor
     - The count is given: a row holds at most five 256x32 macros, a column
       at most three, so at least three rows are needed, the only split is
       five, five and the statistics row, and an east column saves no row.
       The arrangement is the reviewed one, so no further review was needed.
     - *Benguela-SGA floorplan*, Macro rows
   * - R6
     - The record of the outline trials had no placement or congestion
       pictures.
     - minor
     - ``make stage-pictures`` draws both from a tree-stage database, and the
       records of the outline trials and of their closure carry them.
     - run records r05 and r07

Review of the release 1.2 plan
------------------------------

The power changes of release 1.2 (clock gates on the queues, the histograms
and every SRAM port, per-bank copies of the ingress push words, and list
writes skipped where the word stays zero) changed the specification and the
clocking plan. They were reviewed before the release layout by one reviewer
with the requirements and the changed specification, clocking and interface
documents alone, working cases through them. The macro rows did not change,
so the floorplan had no new review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - A gate's enable is captured at the gate's clock pin, which the gate
       and the tree under it put ahead of its registers. A queue gate opened
       by the drain move takes its enable from two bank registers, about
       1.0 ns after the gate's clock, and the histogram gates' enables come
       from slot registers about 0.96 ns after theirs. The skew report left
       these paths out.
     - serious
     - The queue gate now opens on core registers alone (a push to the bank,
       or any entry queued), so no enable path of a queue gate leaves the
       core tree. The clock report measures every path into a gate enable per
       clock pair. Gates hung on the root keep a lead of their gate stage and
       local tree over their own enable registers (-1.277 ns for a histogram gate and
       -1.099 ns for a queue gate at ss, -0.576 ns at worst for an SRAM port
       gate). A
       leaf gate over at most about 20 registers would need no local tree, but it
       would multiply the taps and the trunk depth, which took the latest tap
       to 4.6 ns in trials. The lead stays listed in ``signoff/pending``.
     - ``make clock-report`` (gate enable section), ``signoff/pending``
   * - P2
     - The write gate of range list A took its enable from most of the merge
       (offset, reach, age against the limit), later than a gate enable may
       come.
     - minor
     - Word A is skipped only for a valid flow that is not resynchronized,
       held no range, and whose range starts at the head, lies wholly behind
       it or jumps the window. An immediate age-out writes the zero word.
     - testbench (12 runs, gate-level 24), sign-off ``slack``
   * - P3
     - The table of macro accesses skipped both list words for a resync of a
       valid flow with no stored range, while the text had a resync write
       both.
     - minor
     - The table follows the text and the RTL: a resync writes both words.
     - *Benguela-SGA specification*, Macro accesses
   * - P4
     - The per-bank push copies did not say how the push valid flags load, and
       valid held in a copy would push the same descriptor again in idle
       cycles.
     - minor
     - The valid flags load in every cycle, so a lane that does not go to the
       bank carries valid low there.
     - *Benguela-SGA specification*, Descriptors; testbench
   * - P5
     - The clocking figures (sinks, taps, insertion, skew) came from release
       1.1, and the gate count was given for four banks only.
     - minor
     - The figures are restated from the release 1.2 layout, and the gate
       count is one queue gate per bank.
     - *Benguela-SGA clocking*, Trees and Results; run record r10

Review of the release 1.3 plan
------------------------------

Release 1.3 adds spare cells for metal-only fixes and set out to bring the
skew into the clock gate enables within 0.6 ns and the global route to no
overflow. The changed plan (gate copies at the leaves of their registers'
taps with early taps for the enables' launch registers, the spare cells and
how a fix takes a spare flop's clock and reset, and the routing room) was
reviewed by one reviewer with the requirements and that plan alone, working
cases through them with the kit's Liberty tables and cell LEF. The review
came after the gate copies had been tried at the tree stage (run record r12)
and before the release layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Q1
     - With gate copies at the leaves the statistics tree ends at 3.915 ns
       on the tree-stage estimate, and release 1.2's routing added 0.10 to
       0.16 ns to that estimate, which gives 4.02 to 4.08 ns against 4.0 ns.
     - serious
     - The gate copies were not taken into the release. Its trees keep the
       gates at the root and end at 3.936 ns (statistics, ss).
     - ``make clock-report``; run record r12
   * - Q2
     - A queue register behind one copy of the queue gate launches the
       queue's not-empty term into another copy, which leads it by the gate
       stage and the tree's spread (-0.638 ns). The SRAM port gates stand
       7 ps from the limit before routing.
     - serious
     - Not fixed. Launching every enable from registers outside the gate
       needs RTL changes to the queue and leaves the gate stage (0.46 ns at
       ss) to the spread of the tree. The release keeps the gates at the
       root, and the gate-enable skew stays in ``signoff/pending`` with its
       figures, the SRAM port gates included.
     - ``make clock-report`` (gate enable section), ``signoff/pending``
   * - Q3
     - Clock slew was sized at typical (130 ps) and not at ss, and a leaf of
       40 registers reaches 143 to 153 ps at ss.
     - minor
     - The SDC sets no clock-path slew limit, so the requirement to build
       the tree against such a limit at ss does not apply. Sign-off's
       ``clocks`` check holds clock pins to the limits file at typical, and
       the release keeps its own mark of 130 ps there.
     - sign-off ``clocks``; ``make clock-report`` (clock slew section)
   * - Q4
     - The gate copies' internal power adds 1.2 to 2.4 mW at typical against
       1.9 mW of headroom.
     - minor
     - Not taken into the release with the copies (Q1).
     - sign-off ``power``
   * - Q5
     - A spare flop's clock: in a gated region the nearest ungated leaf can
       lie 175 um away, a leaf of 40 registers may have no room for one more
       load (one pin and 100 um of wire take a 30-register ``clkinv_8`` leaf
       from 114 to 132 ps at typical), and a spare ``dfrtp`` taken into the
       logic is not scanned.
     - minor
     - The spare clock report gives each spare flop's nearest ungated leaf,
       its arrivals and its distance, and the integration notes say that a
       fix reruns the clock and slew checks and may take a leaf of the gate
       whose logic it mends. The spare flop stays a plain ``dfrtp``, because
       a scan flop left out of the chains fails the floorplan check. No trial
       fix was routed in this release.
     - ``make handoff`` (``benguela_sga.spare_clocks.rpt``);
       *Benguela-SGA integration notes*, Metal-only fixes
   * - Q6
     - A fix's wires cross the gcells around its group, and the bands'
       met3 is overfull there, while the room was measured in the group's own
       gcells alone.
     - minor
     - Not fixed: the overflow is open. The route stage reports the usage
       under every group, and detailed routing ended clean with the met1 and
       met3 tracks at most 89% full in the overflowing gcells (run record
       r13).
     - flow check ``spare room``; ``signoff/pending`` (``spare_room``)
   * - Q7
     - The 100 um rule had no stated measure, so the 2% figure could not be
       checked, and about 105 groups of the smallest mix would be needed with
       a Manhattan measure to every cell.
     - minor
     - The measure is a straight line from a cell's centre to the centre of
       a complete group, stated in *Benguela-SGA floorplan*, Spare cells, with
       81 groups (1.9% of the cell area). ``make check`` in CI runs the spare
       table's check on the placed layout and reports the farthest cell.
     - ``make check`` (``scripts/spare_table.py``), ``make handoff``

The reviewer also asked what the divided trees start from in shift. The
bypass inputs pass delay cells matched to the divider flop (*Benguela-SGA
clocking*, Root delays), and the clock report measures the crossing skew in shift
at ss and ff.

Review of the revision 1 plan
-----------------------------

Release 1.4 changes the function of the release 1.3 layout in metal alone
(*Benguela-SGA integration notes*, Revision 1). Its plan (the function, the
signals taken from the base, the gates mapped onto spares, the flag
register's clock and reset, and the routes through crowded gcells) was
reviewed by one reviewer with the requirements, that plan and the
specification and RTL of release 1.3, before the patch was built. The
reviewer proved the gate mapping equal to the new RTL for every register
value with both bank counts (Yosys SAT, with two planted faults caught) and
worked the cases below through a simulation of the slave and the
statistics unit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - ``hresetn`` asserted 3 to 7 ``hclk`` cycles after the address phase
       of a ``STATUS`` read with the flag set: the statistics unit still
       takes the read up to two statistics edges later, clears the flag, and
       the host never sees it. The plan said that ``hresetn`` leaves the
       flag as it is.
     - serious
     - A metal change cannot tell an abandoned read from a finished one, so
       the documents were fixed: bit 1 clears on read, and the row
       ``hresetn`` during an access says that an access taken up to two
       statistics cycles after ``hresetn`` asserts is carried out, a
       ``STATUS`` read clearing the flag with its value lost to the host.
     - *Benguela-SGA interface*, Where requests meet; the bench's sweep of
       ``hresetn`` over a ``STATUS`` read (``+test=directed``)
   * - R2
     - The flag's clock leaf is chosen by distance, and the plan reroutes the
       whole leaf in gcells at 100 to 118%; the latest statistics leaf has
       65 ps under the insertion limit, and a later leaf costs hold on the
       paths into the registers of that leaf.
     - serious
     - A net that only gains a pin now keeps its wiring and gets a branch;
       the first layout, which routed the leaf again in full, took the
       sign-off hold slack from +0.144 to +0.122 ns on the bank to
       statistics paths into that leaf, and keeping the wiring brought it
       back. The leaf stays the nearest ungated one, and its arrivals are
       measured.
     - ``make clock-report``; sign-off ``slack``; the spare clock report's
       line for the flag register (run record r15)
   * - R3
     - The rule "reset net of the nearest statistics register" also matches
       the two flops of the statistics reset synchronizer, whose reset is
       the raw ``rst_n``.
     - minor
     - The edit stage takes the reset net only from registers in the fanout
       of the domain synchronizer's output, behind its test mux, so the
       synchronizer's own flops are never chosen.
     - ``edit.rpt`` (reset line); sign-off ``crossings``
   * - R4
     - The taps are found by random patterns in which an all-ones term of
       12 bits is rare, so a net such as the term before forwarding could
       pass for the term after it.
     - minor
     - Seen in the work: a carry tap that passed 16,384 patterns with
       biases shared by all leaves failed sign-off's ``equiv``. The patterns
       now bias each register bus on its own, 65,536 of them are drawn, and
       every tap is proved by sign-off ``equiv`` and ``rtl`` and by
       ``make eqcheck``.
     - sign-off ``equiv``, ``rtl``; ``make eqcheck``
   * - R5
     - Routing the touched nets again in full in crowded gcells may move
       wiring that the plan does not list, and holding other nets is
       untried.
     - minor
     - Nets that only gain a pin keep their wires. The mask report fails
       when any net outside the routed list has other wiring than in the
       base, and the frozen check holds met5 and ``via4``.
     - ``make masks``; sign-off ``frozen``
   * - R6
     - No antenna repair is possible without new cells, and a single-load
       net of 275 um on met3 or met4 reaches the limit.
     - minor
     - The scratch route and the final stage run the antenna check on the
       new wires, and the layout has no antenna violation.
     - ``rev-final`` (checks.txt); sign-off ``antenna``

The reviewer also confirmed that no access reaches the statistics side with
the ``STATUS`` address and a write or clear command, that the counter sweep
cannot set the flag, and that the flag only reaches ``host_rdata[1]``'s
functional input, which scan shift does not select.

Review of the release 2.0 plan
------------------------------

Release 2.0 changes every layer. Its plan (the saturation flag in the
sources, clock gate copies at the leaves with early taps for the registers
that launch their enables, the roots and trunk, the copies' area and power
by region, and the met1 blockage over the spare cells with the tie wiring
under it) was reviewed before layout by one reviewer with the requirements
and that plan alone. The plan's own review points came first and are in the
plan: a routing offset of its own for each gate class and each tree (the
histogram class gained 0.15 ns from estimate to route on release 1.2, the
queue and SRAM classes 0.04 ns), no clocking of launch registers at a root
gate's point (about 1.1 ns ahead of the gate's registers, against the skew
within each clock), tie wiring that reaches the spare inputs under the
blockage, trials that wire every input of a cell of each kind, and a check
that fails above 130 ps of clock-pin slew at tt.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - A copy's registers arrive about 0.46 ns after its clock pin. With the
       launch taps allowed 0.12 ns after those registers, a queue path reads
       0.58 ns on the estimate and 0.62 ns routed (offset 0.04 ns), and a
       histogram path 0.73 ns routed (offset 0.15 ns).
     - serious
     - Each class has its own estimate bound, the limit less its routing
       offset and 0.02 ns (queue and SRAM 0.54 ns, histogram 0.43 ns), and
       the launch taps are aimed by class. The statistics spread is read in
       the same run.
     - the tree stage log; ``make clock-report`` on the routed layout
       (gate-enable skew by class, skew within each clock)
   * - V2
     - The south east end already stood at 78.1% at placement with release
       2.0's netlist, before any copy, and about 12,500 um2 of copies would
       take the bands and ends one to three points higher.
     - serious
     - A light density cap over the east ends at placement (*Benguela-SGA
       floorplan*, Placement) brought them to 77.4 and 76.6%, with no
       region above 77.4%. The run record gives the area of each region at
       the tree stage beside release 1.3's, and the copies' area there
       (about 24,300 um2, two to three points in every region), one of the
       reasons the release keeps the gates at the root.
     - ``make check`` (floorplan utilization per region); run record r16
   * - V3
     - 130 ps at tt is read as the tree's limit, while the requirements ask
       that a clock-path slew limit of the SDC be met at ss. A copy into 10
       registers gives about 181 ps at ss.
     - minor
     - The SDC sets no clock-path limit. 130 ps at tt is the project's own
       bar under sign-off's 150 ps, and copies drive at most 8 registers
       within 50 um. Every clock report prints its corner's worst clock-pin
       slew, and the typical one fails above 130 ps.
     - ``make clock-report``; sign-off ``clocks``
   * - V4
     - The plan lets the skew target come before the 95.0 mW power limit,
       which would relax a kept target.
     - serious
     - The copies' clock power is estimated before a candidate is taken. A
       power figure over 95.0 mW would stand in ``signoff/pending`` with its
       figure and cause, as a miss, and no limit changes. The best copies
       added about 10 mW at tt, so the release keeps the gates at the root
       and the skew stays open instead.
     - sign-off ``power``; run record r16
   * - V5
     - An insertion accepted up to 3.98 ns leaves a later fix's flop no
       room (release 1.4's flag added 0.04 ns), and a root change moves
       every crossing between the trees.
     - serious
     - The roots and trunks are judged for all three trees together, the
       run record states the room that the latest leaf leaves (19 ps on the
       bank tree), and the crossing skew per clock pair is part of the
       acceptance (0.363 ns at worst).
     - ``make clock-report`` (insertion, crossings by pair); run record r16
   * - V6
     - ``hresetn`` asserted after the statistics unit has taken a ``STATUS``
       read clears the flag with its value lost to the host.
     - minor
     - Kept as in release 1.4. The interface row for ``hresetn`` during an
       access says so, and software written for release 1.4 then sees the
       same flag in release 2.0.
     - the bench's sweep of ``hresetn`` over a ``STATUS`` read
       (``+test=directed``)

Release 2.1 review
------------------

Release 2.1 takes the clock report onto sign-off's parasitics and changes
the clock roots and trunks so that every tree meets the insertion limit
there. The plan's own review, working cases through it, found five faults,
taken into the plan before any layout:

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - P1
     - The clock report cannot fail on the gate-enable skew while its row
       is in ``signoff/pending``, so a copies run would be judged passing.
     - Each copies run is judged with the ``clock_gate_enable_skew`` row
       taken out of its own copy of ``signoff/pending``.
     - run record r17, the copies run on the new roots
   * - P2
     - The region check runs on the placement DEF, before the copies
       exist.
     - The copies run is also read on its tree-stage and final DEFs.
     - run record r17
   * - P3
     - The hand-off would carry two extractions, 0.08 to 0.09 ns apart at
       the latest clock pin.
     - ``make parasitics`` extracts as sign-off does, and the clock reports,
       Liberty views, standalone SDC and hand-off SPEF all read it. The flow's
       own extraction appears only in the correlation table.
     - ``make view-check``, ``make clock-report``; *Benguela-SGA
       integration notes*, Clocks
   * - P4
     - In shift the skew within ``clk_core`` is read tree by tree, while
       the clock spans all three trees.
     - The clock report holds the spread over the sinks of every tree that
       carries one clock to the skew limit (release 2.0: 0.597 ns in
       shift at ss on sign-off's parasitics).
     - ``make clock-report`` (row ``all``)
   * - P5
     - Release 2.0's miss on sign-off's parasitics reads as met, and
       landing would hang on the 3.90 ns aim rather than the
       specification's 4.0 ns.
     - The miss stood in ``signoff/pending`` until the new roots landed;
       a tree between 3.90 and 4.0 ns meets the specification and lands,
       with the aim recorded as reached or not.
     - ``signoff/pending``; run record r17

The root and trunk design (divider flops and their reset, bypass muxes, the
change between func and shift, the root buffer, the core's delay cell, the
split trunk nodes, the trunk wiring) and the gate copies as a trial were
then reviewed before the release layout by one reviewer with the
requirements, the plan and the specification alone, who found 8 serious and
4 minor faults:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - A faster core root lowers insertion only while a core tap sets the
       padding target; otherwise the core taps take more padding, whose
       wiring the estimate misses.
     - serious
     - The tree-stage log names the latest tap of each tree and the
       routed report the latest pin. With the core's delay cell replaced
       the latest core tap moved from 3.706 to 3.352 ns on the estimate and
       a statistics histogram tap set the target.
     - the tree stage log; ``make clock-report``; run record r17
   * - W2
     - The root cells buy about 0.07 ns on the bank root, and the bank
       tree's routing offset (0.49 ns) is the largest term.
     - serious
     - Measured stage by stage on release 2.0, estimate against sign-off's
       parasitics. The root cells gave the bank root 0.07 ns and the core
       root 0.30 ns; the statistics root keeps its flop. The larger gains
       came from the split nodes, the route offsets of the balance and the
       trunks routed first.
     - run record r17 (root delay rows of the clock report)
   * - W3
     - Each split node loads the stage before with three to five more
       inverter inputs.
     - serious
     - Taken: on the estimate the latest bank tap moved from 3.800 to
       3.594 ns with the split, the stage before included.
     - the tree stage log; run record r17
   * - W4
     - A trunk at twice the width and spacing takes three tracks in bands
       that global routing already overflows, and in the macro gaps.
     - serious
     - Four routed candidates with the rule kept the core tree's skew over
       0.6 ns, and the two whose global routes were read ended with 16,309
       and 16,521 tracks of overflow.
       The release routes the trunks first, alone, under the default rule
       (run record r17).
     - run record r17
   * - W5
     - A ``buf_8`` is no clock cell; if sign-off saw the tree by its clock
       cells, the divider flops behind it would count as registers on the
       pin.
     - serious
     - Sign-off's ``clocks`` check passes on the release layout with the
       ``buf_8`` root buffer.
     - sign-off ``clocks``
   * - W6
     - Shift already started the bank tree 0.059 ns after func at ff on
       release 2.0, and the clocking document states the 0.05 ns rule at
       ss only.
     - minor
     - The clocking document gives the shift-against-func start of each
       tree at ss and ff, and the rule is stated at ss, where insertion is
       judged. The spread of ``clk_core`` over all three trees in shift is
       held to 0.6 ns at both corners.
     - ``make clock-report`` (root delay rows, row ``all``)
   * - W7
     - The first statistics rising edge lands on a bank rising edge only if
       both divider flops leave reset on the same core edge.
     - minor
     - Both flops are cleared by the divider's synchronizer, whose release
       is timed by sign-off's recovery and removal checks at every corner.
       The bench's assertion ``stat_rise_is_bank_rise`` holds on the RTL.
     - sign-off ``slack`` (recovery, removal); the bench
   * - W8
     - A change of ``test_mode`` with ``scan_en`` high sends a short pulse
       to the SRAM clock pins, since every gate's test enable is
       ``scan_en``; and the divided clocks stop low in reset only in func.
     - minor
     - The specification allows the change only while ``rst_n`` and
       ``scan_en`` are low, and says "in func".
     - *Benguela-SGA specification*, Modes; ``+test=mode_change``
   * - W9
     - The gate copies added about 10 mW on release 2.0.
     - serious
     - The copies run on the new roots is routed once and read; it
       misses insertion and skew before power decides (run record r17).
     - run record r17
   * - W10
     - The SRAM port gates are not copied, so their classes depend on the
       bank tree's spread.
     - serious
     - Read in the copies run: every class within 0.6 ns at ss (worst
       -0.492 ns), but the trees over the insertion limit.
     - run record r17
   * - W11
     - The copies need 0.25 ns more insertion room on the statistics tree,
       and 21,000 to 24,000 um2.
     - serious
     - Confirmed by the copies run (trees 4.003 to 4.162 ns); the release
       keeps the gates at the root.
     - run record r17; ``signoff/pending``
   * - W12
     - The specification says the core clock passes the same delay cell as
       the bypass inputs.
     - minor
     - The specification and the clocking document give the cells of
       release 2.1 and the balance at the taps that makes the trees land
       together.
     - *Benguela-SGA specification*, Clocks; *Benguela-SGA clocking*

Review of the plan before the faster grade
------------------------------------------

Before the 111.1 MHz grade (a 9.0 ns core period on the same layout) is
designed, the testbench must run at any core period and the grade must be
measured on a trial build of release 2.1. That plan was reviewed with the
requirements, the bench, the specification, the constraints and the run
records that it rests on, working cases through it. Four faults were found
and the plan was changed before the work:

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - F1
     - The throughput bar is 199.0 M/s at any period, so at 9.0 ns a design
       that accepts 1.80 descriptors a cycle reads 200.0 M/s and passes,
       against 221 M/s for the grade.
     - The bar is per core cycle: 1.99 descriptors a cycle with four banks
       and 0.995 with two, 199.0 M/s at 10.0 ns and 221.1 M/s at 9.0 ns.
     - ``make grade-copies`` (copy ``grade_copy_throughput_1p9``, 1.9
       descriptors a cycle, fails with 211.19 M/s against 221.1)
   * - F2
     - The four-state bench fixes a 10 ns core clock, a 40 ns ``rst_n`` and
       a 21,500 ns ready limit, so it cannot judge the grade.
     - The bench takes its periods and the minimum reset lengths from
       ``make four-state``, and its ready limit is core edge 2058.
     - ``make four-state FOUR_STATE_PERIOD_NS=9.0`` on release 2.1's routed
       netlist
   * - F3
     - An available level raised a statistics cycle early passes every
       time check at both periods, since the ``STATUS`` lower bound sat
       eight core cycles under ready's earliest edge, and the ``hclk``
       synchronizer adds more.
     - The lower bound follows from ready's earliest edge and the
       synchronizer: a transfer taken at the second ``hclk`` edge after the
       counter sweep ends must be answered ERROR, and one at the third edge
       or later OKAY (*Benguela-SGA specification*, Reset timing).
     - ``make grade-copies`` (copy ``grade_copy_available_early`` fails in
       all 12 runs)
   * - F4
     - A trial stopped at the tree stage has no routed layout, so the
       parasitics, the clock report and power cannot run on it, and routing
       moved release 2.1's trees by 0.2 to 0.49 ns and a descriptor path by
       0.5 ns.
     - The trial runs through the final stage in a copy of the checkout of
       its own, with the trial's constraints in ``constraints/`` there.
     - run record r18

Minor points taken in: the availability limit counts core cycles for the
sweep and ``hclk`` cycles for the synchronizer and the polling, so it holds at
every ``hclk`` period and phase that the runs use; the resets test now holds
``hresetn`` for at least its 10 cycles from any phase (it released it after
225 to 251 ns); the interface notes take ready's time after ``rst_n`` from the
specification.

Review of the window jump from inside the oldest gap
----------------------------------------------------

A coalesced range that starts inside the oldest gap and jumps the window now
declares only the gap below it (*Benguela-SGA specification*, Range engine,
Update, step 3). One reviewer, with the requirements, the specification's
range engine and coalescing queue sections, the engine's RTL, the reference
model and its tests, worked cases through the change in the model and in a
simulation of the engine alone, and compared it with one update per
descriptor on random traffic. Timing was read from the constraints and an
engine-only synthesis at ss: the new compare runs beside the existing ones,
and the worst arrival at the bank macros' data pins stayed at 7.6 ns of the
bank cycle. Four findings:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - No bench run reached the new branch, and the bench's own reference
       kept the old rule, so a copy with the branch tied off passed all 12
       runs.
     - serious
     - The bench's reference follows step 3, and the run ``jump_inside_gap``
       drives the range (h+253, 3) at eight heads in both bank phases and a
       range of 106 from inside a gap of 200.
     - ``bench`` (run ``coalesce,queue_newest,jump_inside_gap``), ``make
       grade-copies`` (``jump_inside_gap_old_engine`` fails 61 checks)
   * - J2
     - A range that starts at or inside range 0 still declares range 0's gap
       and replays, and the replay counts range 0's duplicates late: head
       100 with 354 stored and the range (354, 2) add 1 to ``LATE_COUNT``,
       and range 0 (1, 254) with the range (101, 255) add 254, where one
       update per descriptor adds none.
     - minor
     - No change. No received number is counted lost, and the late count
       follows step 2 for a replayed range. The specification's Coalescing
       and declaration gives the case. Restarting the flow at the range
       whenever it starts no higher than range 0's end, with a burst of the
       smaller of ``d`` and range 0's offset, would count these duplicates
       nowhere; it is a further change to the engine and stays open.
     - model (the example in Coalescing and declaration)
   * - J3
     - The replay after a jump from inside the oldest gap always merges every
       stored range and ends as a restart at the range (180,000 random ranges
       in the model), so it costs two idle bank cycles and a wait for burst
       FIFO credit.
     - minor
     - No change. The events and the flow state are those of a restart, and
       the case needs a coalesced range that starts inside the oldest gap. The
       change of J2 would remove the replay.
     - model tests of the jump from inside the oldest gap
   * - J4
     - The engine pipeline's protocol model has no pass that replays after a
       declaration and then ends without an event.
     - minor
     - No change to the model. No hazard was found in that case by reasoning
       or in the engine simulation with forwarded input and held FIFO credit,
       but it is not model-checked.
     - engine simulation of this review only
