r07: closing the outline floorplan
==================================

Trial D of run record r05 was taken as the floorplan at the 4.58 mm2
outline: it had routed with no router violation and ended 0.015 ns short of
setup, with the statistics tree 0.067 ns over the 4.0 ns insertion limit and
11,504 tracks of global-route overflow. This record reads its failing paths,
its wiring and its added area, and follows the changes that closed it. Every
trial ran from trial D's scripts at 4 threads in a build folder of its own and
was judged at the tree stage and global route before routing.

Worst paths of trial D
----------------------

The 20 worst setup endpoints of trial D's extracted layout at ss are all
inside coalescing queues, at -0.015 to +0.048 ns. Eighteen start at an ingress
push register (``u_ingress.push_seq``), one inside queue 1 and one at the bank
phase toggle flop::

   slack   start                       end                                  clocks (launch, capture)  stages  route (um)
   -0.015  u_ingress.push_seq[4]       g_bank[1].u_queue.age_order[54]     4.126  3.640               41      3127
   -0.005  u_ingress.push_seq[4]       g_bank[1].u_queue.free_count[4]     4.126  3.727               39      2935
    0.006  u_ingress.push_seq[7]       g_bank[2].u_queue.age_order[33]     4.126  3.635               37      3245
    0.021  g_bank[1].u_queue.age_head[1]  g_bank[1].u_queue.drain_count[7] 4.084  3.640               24       853
    0.037  u_clock_gen.bank_toggle     g_bank[0].u_queue.free_count[3]     4.201  3.686               24      1801

These are the one-cycle match-and-merge paths. Three causes add up on them.

- The ingress registers stand at the west edge, and queue 1 stands at
  x = 1,710 to 2,354 um beside its engine, so the broadcast reaches it over
  about 2.3 mm. The repair buffers string one tree through all four queues,
  so even queue 2, 300 um from ingress, is reached over 3.2 mm of route.
  Buffers and inverters take 2.5 to 3.3 ns of the 8.7 ns data path.
- Launch and capture clocks part near the root. With 5% derating on about
  3.9 ns of tree, the late launch (4.126 ns) and the early capture (3.640 ns)
  cost about 0.3 ns after reconvergence credit.
- Global routing overflowed 11,504 tracks. The detours took the worst slack
  from +0.718 ns at the tree stage to -0.231 ns extracted.

Insertion of trial D
--------------------

The statistics tree ended latest (4.067 ns). The root buffer had been put in
front of the statistics divider flop, because the bank tree's latest tap was
later on the placement estimate. It costs 0.27 ns at ss. The latest bank tap
(4.001 ns) was reached through two parity inverters 52 um apart near its tap
and a four-level local tree. Extraction shows that the trunk wires are not the
cause: on segments of 700 to 1,650 um the wire's own delay is 0.01 to 0.06 ns,
against 0.23 to 0.38 ns for the driving ``clkinv_16``.

Wire and area of trial D
------------------------

The routed wire (4.35 m) is the same as release 1.0's (4.34 m), read net by
net from the database and classed by the units of driver and loads. Inside
the queues lies 27% (1,178 mm), the descriptor distribution from ingress 16%
(681 mm), engine to its macros 12% (515 mm) and inside the engines 9.5%
(414 mm). Statistics, histograms, FIFOs and scan take less than 7% each.

Synthesis gave 526,937 um2 of cells, and the layout added 197,496 um2 before
fill: 57,494 um2 of scan flops, 16,452 um2 of taps, 18,908 um2 of clock
tree, 7,357 um2 of pin buffers, and 64,698 um2 of buffers and sizes from the
electrical repair inside timing-driven placement (the 106,311 um2 that the
placer reports includes cell padding). Those buffers are needed at the slow
corner: without timing-driven placement the place stage ended with 3,140
failing endpoints instead of 108, and with them taken out the worst slack fell
to -50 ns. They were kept.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Tree stage
     - Global route overflow
     - After routing
   * - H1
     - from trial D: both divider flops on the clock pin with the reset
       synchronizer behind the root buffer, bypass delay cells
       ``clkdlybuf4s50_1`` (0.87 ns against the divider's 0.83 ns at ss),
       no repeater added for trunk parity, histogram gates moved to the centre
       of their registers
     - +0.781 ns; latest tap 4.194 ns before balancing
     - 10,579 (last pass)
     - +0.017 ns extracted, +0.016 after the ECO stage; insertion core 3.985,
       bank 4.122, statistics 3.995 ns
   * - H2
     - local trees built with clusters of up to 50 sinks
     - +0.976 ns; latest tap 3.941 ns
     - 10,928
     - -0.077 ns extracted, -0.001 ns after one ECO round, +0.076 ns after
       two rounds at a 0.05 ns margin; insertion core 3.801, bank 3.885,
       statistics 3.760 ns; sign-off run below
   * - H3
     - H2 with the synthesis buffers removed before placement
     - +0.540 ns; latest tap 4.179 ns; placed 73.2%, west zone 79.8%
     - not run
     - stopped
   * - H4
     - H2 with each queue's registers bounded to the west of its own band
     - stopped in placement
     - not run
     - stopped
   * - H5
     - H2 with the root buffer back in front of the divider flop of the tree
       that ends earlier, a sink slew aim of 0.24 ns at ss, the trunk parity
       rule measured after the drop, and slews within 10% of the limit
       repaired by the ECO stage
     - +0.859 ns; latest tap 3.943 ns
     - 10,527
     - -0.063 ns extracted; ECO rounds -0.023, +0.047, +0.052 ns; final
       +0.051 ns; insertion core 3.800, bank 3.889 (3.904 in shift),
       statistics 3.815 ns; sign-off run below
   * - H6
     - H5 without the sink slew aim, the last balance pad at least a
       ``clkbuf_4``, and the ECO stage going on after a round that made
       things worse, passing on the best round
     - +0.891 ns; latest tap 3.940 ns
     - 10,762
     - -0.194 ns extracted; ECO rounds -0.004, -0.010, +0.049, +0.051 ns,
       round 4 passed on; final +0.050 ns; insertion core 3.769, bank 3.840
       (3.864 in shift), statistics 3.842 ns; sign-off run below
   * - H7
     - H6 with a ``clkbuf_8`` between a delay pad and the tap cell it fed,
       and the ECO stage ranking rounds by the checks short of their margins
       after the violating ones
     - +1.021 ns; latest tap 3.940 ns
     - 10,688
     - +0.219 ns extracted, with four slews within 10% of their limit; one
       ECO round, +0.209 ns; final +0.208 ns; insertion core 3.773, bank
       3.873 (3.864 in shift), statistics 3.844 ns; the release layout

Local trees. The tree builder's own clusters made the latest tap 4.194 ns
before balancing. At the tree stage of H1's placement, clusters of 40 gave
3.963 ns, 30 with a list of only the 8 and 16 sizes of ``clkbuf`` and
``clkinv`` 4.002 ns, 50 gave 3.941 ns and 64 gave 3.942 ns with a larger skew
reserve (147 against 121 ps). Clusters of 50 were kept.

The ECO stage. In H2 one round of sizing took the extracted worst slack from
-0.077 to -0.001 ns, short of the 0.05 ns aim. The stage now repeats rounds
while a worst slack is short of its margin, keeping each round that does not
lower a slack below it. A first run compared slacks in seconds with margins in
nanoseconds and dropped a good round; that was corrected before H2's figures
above.

The sign-off run of H2. ``signoff run`` on H2's layout passed DRC, LVS,
IR drop, power, slack in both modes at every corner, equivalence, the
bench and mutants, and failed three checks on the layout::

   fail tree/func: clk_core: drives 2 registers with no tree between
   fail slew/func/tt_025C_1v80: 177.1 ps (at most 150), u_ingress.error_drops[25]$_DFFE_PP0P_/CLK; 33 of 9192 pins over
   fail slew/func/ss_100C_1v60: 1 pins over; worst u_stats.g_pipe[0].u_counters.u_sram/din0[6] 1.032 ns (at most 1)

Sign-off allows one register on the clock pin, which is why release 1.0 had
the root buffer in front of one divider flop. H5 keeps the buffer on the tree
whose latest tap ends earlier before the buffer goes in (bank 3.965 ns,
statistics 3.663 ns on the estimate), so the buffer adds nothing to the
latest tap. The 33 clock pins were fed directly by a tap inverter with no
local tree, since the tap had fewer sinks than a cluster: the sink slew aim
of 0.24 ns at ss (0.17 ns at typical by the ratio on that net, against the
150 ps limit) makes the tree builder buffer such taps. The SRAM data input is
driven over 1.5 mm from the statistics logic in the north band to the south
side of statistics macro 0; the flow read 0.98 ns there, so the ECO stage now
repairs slews within 10% of their limit. H2's remaining failures were the
pending row of the outline goal, which no longer covers a miss, and the
recorded figures of release 1.0.

The sign-off run of H5 passed every check on the layout but one::

   fail slew/func/tt_025C_1v80: 171.03 ps (at most 150), g_bank[3].u_queue.entry_count[93]$_DFFE_PP0P_/CLK; 33 of 9192 pins over

The sink slew aim had changed nothing: the tap of those 33 registers still had
no local tree, because the builder's estimate (0.146 ns) was under its own
aim. The registers lie within 40 by 90 um of their tap cell, a ``clkinv_16``,
but the balance had put a ``clkbuf_1`` in front of it as the last, finest
pad, and the tap's input edge was 0.77 ns at ss. H6 drops the aim and keeps
the pads in front of a tap cell to ``clkbuf_4`` and larger. In H6 the first
ECO round left three slews over the limit where new buffers had been
legalized away from their nets, and the second round lowered the worst setup
slack, which ended the rounds of H5's stage at -0.004 ns. The stage now goes
on and passes on the best round.

The sign-off run of H6 passed every check on the layout but the clock slew
at typical, now 156.22 ps on the same 33 registers: the last pad in front of
that tap was a ``clkdlybuf4s50_1``, whose weak output gave the tap cell a
0.40 ns input edge at typical. In H7 such a tap gets a ``clkbuf_8`` between
them, and the worst register clock pin reads 146 ps at typical in the flow's
own measurement. H7's ECO stage first passed on the routed layout unchanged,
because its single round had mended four slews near their limit but lowered
the worst setup slack from 0.219 to 0.209 ns, and the rounds were ranked by
violations and setup alone; the ranking now counts the checks short of their
margins before setup.

H3. Synthesis had placed 1,106 buffers before the cells had places. Removing
them before placement gave the repair more to add, and the placed logic rose
from 72.1% to 73.2%, with the west zone at 79.8%, over the region limit of the
floorplan check, which failed on it. H4. The place-and-route tool keeps a
region's area for its group's cells alone: with four such regions in the
bands, global placement stopped at once (``GPL-0301 Utilization 186.400 %
exceeds 100% in region top-level``), so bounds cannot guide the queues at this
density without fencing off most of the bands. Neither went further.

Layout of H7
------------

The pictures are drawn by ``make stage-pictures`` from H7's tree-stage
database, with global routing run again at the route stage's settings.

.. list-table::
   :header-rows: 1

   * - Placement
     - Congestion at global route
   * - .. image:: pictures/r07_trial_h7_place.png
     - .. image:: pictures/r07_trial_h7_congestion.png

Global routing ends 10,688 tracks over the capacity that the 20% layer
adjustment leaves, on 7,790 gcell edges, all with free tracks, the tightest
137% near (910.8, 634.8) um and 11.7% of the die above 100%, and 10,812
tracks after the route stage's repair. The overflow is
horizontal and lies in both bands where the queues stand, as in trial D, since
the placement is the same. Detailed routing ends with no violation.

What remains
------------

Queue 3 stands in the south band away from its engine, and the descriptor
broadcast to queues 1 and 3 runs about 2 mm. The global-route overflow stays
in ``signoff/pending``. The route stages of H1 to H6 were overwritten by the
next trial in the same folder, so their overflow is read from their logs, and
only H7 has pictures.
