r13: global route overflow and room beside the spares
=====================================================

The release 1.2 layout routes in detail with no violation, but global
routing at the tree stage ends 5,969 tracks over the capacity that the 20%
layer adjustment leaves. This record reads where that overflow comes from,
the placements tried against it, and what release 1.3 with its spare cells
reads. Attempts 1 to 4 were built at 4 threads from the release 1.2
scripts and judged by global routing at placement and at
the tree stage (``make stage-pictures``, 500 rounds).

Diagnosis
---------

The overflow is horizontal (met3 4,308 tracks, met1 1,575, met2 and met4 86)
and lies in the two bands at x = 960 to 1,450 um, where queues 0 and 2 stand,
and at x = 2,000 to 2,450 um in the north band (queue 3)::

   [INFO GRT-9010] 4479 gcell edges exceed the adjusted capacity by 5969 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1283.4, 524.4) (1311.0, 552.0) um: 143% of what detailed routing can fill; 10.4% of the die is above 100%.
   comment: capacity:24 usage:32 congestion:8

Summed over the 24 gcell rows of the south band, the column at x = 1,242 um
asks for 508 met1 and 307 met3 tracks, against 487 and 269. The vertical
layers are half idle there (detailed routing used 6.9 of 15 met2 tracks and
2.9 of 11 met4 tracks a gcell). The overflowed gcells hold as much cell area
as the other gcells over the rows (34 um2 a gcell) and 13% more pins (14.0
against 12.4). In the tightest columns the cells fill 62 to 69% of the band,
against 75 to 85% elsewhere, since the placer's routability mode spread
them.

Capacity. A gcell is 6.9 um. It holds 20.3 met1 tracks, of which the rails
take two in eight (15.2 free), and 10.1 met3 tracks on the 0.68 um grid
(11.2 at the 0.615 um least pitch, which global routing falls back on after
``GRT-9013``). The 20% is taken off the raw count, so global routing may put
signals on about 11.2 met1 and 9.0 met3 tracks, 74% of the met1 tracks
between the rails.

Demand. At the middle of queue 0 (x = 1,280 um) 475 tracks cross the band in
the routed database: 371 belong to nets inside queue 0, 35 to the ingress
lane inputs on their way to the ingress registers at x = 1,700 um, 29 to
engine 1 and FIFO 1 (which stands at the west end beside statistics), 10 to
clock trunks and the rest to engines and statistics. Queue 2 gives the same
picture (344 of 440 tracks). Of the queue's own tracks, 59% are on nets whose
logic serves a single entry (its compares, folds and load enables, found by
tracing two to eight levels from the entry registers), 20% on broadcast and
merge nets and 16% on nets of a few entries. Every entry is spread over the
whole queue (its 48 range registers have an x deviation of 160 to 270 um), so
each entry's nets run the length of the queue. 82% of the crossing signals
cross once, so the repair buffers do not double the demand, though 63% of
the horizontal wire in the overflowed gcells is on nets driven by
``rebuffer`` cells. Nets over 200 um long give 47% of it, nets under 35 um
14%.

What detailed routing used. ``scripts/route_usage.py`` reads the routed DEF
against the gcells that global routing overflowed (3,040 over the rows):

.. list-table::
   :header-rows: 1

   * - Layer (tracks free of the rails)
     - Mean
     - 90th percentile
     - 99th percentile
     - Gcells above 80%
   * - met1
     - 0.61
     - 0.75
     - 0.86
     - 4%
   * - met3 (0.68 um grid)
     - 0.85
     - 1.01
     - 1.11
     - 68%
   * - met1 and met3
     - 0.71
     - 0.82
     - 0.89
     - 15%

Detailed routing placed most met3 wires off the 0.68 um grid (2,112 of
84,843 horizontal met3 segments lie on it) and ended with no violation. It
filled met3 to 78% of the least-pitch count on average and 91% at the 90th
percentile, and left met1 at 61%. Global routing's overflow is therefore met3
demand that detailed routing carried with the met1 and met3 tracks together
at 71% (89% at the 99th percentile).

Placement itself sets the density. The pad of one site on each side raises
the global placer's target to 0.84, its repair pass at a density overflow of
0.33 adds 96,007 um2 and raises it to 0.954, and the routability mode then
sets 0.99, so the 0.80 target is never used and cell swelling has about 4%
of the free area to work with. The bands stand at 74.5 to 77.5% after
placement (limit 78%).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at placement
     - Tree stage overflow (tightest)
     - Setup at placement, tree
     - Regions (bands, east ends)
   * - Release 1.2
     - none
     - 6,696
     - 5,969 (143%)
     - +1.389, +0.933 ns
     - 74.5, 75.3, 77.5, 76.2% pass
   * - 1a
     - the 51 range registers of each entry as one placement cluster
     - 32,847
     - not run
     - +1.078 ns
     - not run
   * - 1b
     - as 1a, placed incrementally after the usual global placement
     - 141,182
     - not run
     - +0.992 ns
     - not run
   * - 1c
     - as 1b with each entry's gates within two levels that serve no other
       entry (22,061 cells in 64 clusters)
     - 195,020
     - not run
     - -3.534 ns
     - not run
   * - 2
     - the placer's first repair pass left out
       (``-keep_resize_below_overflow 0.2``)
     - 5,456
     - 7,155 (140%)
     - +1.336, +1.094 ns
     - 74.7, 75.7, 78.0, 75.8% fail (south east end)
   * - 3
     - release scripts with a layer adjustment of 15%
     - not read
     - 5,704 (142%)
     - +1.294, +0.967 ns
     - 74.0, 75.2, 77.0, 75.9% pass

Attempt 1 aimed at the largest share of the demand, the per-entry nets. The
clusters made each entry compact (x deviation 13 to 19 um), but the placer
treats a cluster as one body. Placed from the start (1a), the units changed
places (statistics went to the east end of both bands, away from its macros).
Placed after the usual placement (1b, 1c), the entries stood as round bodies
with gaps between them, the queue's gates were pulled away from their
registers, and the nets crossing the middle of queue 0 rose from 610 to
1,180 (1b) and 715 (1c). No cluster run went on to the tree stage. A probe with no cell pad,
a routability density cap of 0.90 and a routability target of 0.9 placed
with 9,317 tracks over and was not carried on.

Attempt 2 left the repair to the placer's later pass, which added 89,679 um2
instead of 101,053 um2 and placed with 5,456 tracks over, but the tree stage
ended at 7,155 and the south east end at 78.0%, over the region limit.

Attempt 3 tried the capacity side alone, as a measurement and not as a fix:
15% gives global routing 6% more met1 and 9% more met3, yet the tree stage
still ended 5,704 tracks over, 11.8% of the die above 100%. The tightest
columns stay over at 15% too, and the placer also reads the adjustment, so
the placement changed with it.

Attempt 4 (queue entry fences) took the cause of attempt 1 without a rigid
body: after the usual global placement each entry's 51 range registers were
given an exclusive fence across the queue, in the order of the entries' mean
x, at twice their area and then at 1.4 and 1.2 times, and the rest was to be
placed again around them. Every variant stopped in global placement with
``GPL-0301`` (utilization 103 to 109% in the top-level region), because the
placer had already filled the free area to 0.954 with its own repair and the
fences take their boxes out of it. Inclusive strips over each entry's stretch
of the band, tried first, stopped the same way at 124%.

Room beside the spares. Release 1.3 places 81 groups of spare cells (12,770
um2) within 100 um of every logic cell (*Benguela-SGA floorplan*, Spare
cells), and the route stage now reports the highest usage of any layer in the
gcells under each group. On the first build with the spares, global routing
at the route stage ended 5,790 tracks over, with 42 of the 81 groups in gcells
at 100% or more (up to 127% on met3). A region adjustment of 50% on met1 to
met4 under every group (``set_global_routing_region_adjustment``) was tried
on that build, so that global routing would keep tracks free there. It raised
the overflow to 10,830 tracks and left 69 groups at 100% or more, since the
traffic through the queue areas has no other way, and it was not kept.

Release 1.3. The layout of release 1.3 differs from that build only by the
clock tree builder's cell list (run record r14). Its route stage ended 10,503
tracks over (met1 2,746, met2 247, met3 7,372, met4 138), 11.0% of the die
above 100%, the tightest gcell at 145% in queue 0's stretch of the south band,
and detailed routing with no violation. 46 of the 81 spare groups stand in
gcells at 100% or more, up to 125.0% on met3.

.. code-block:: text

   [INFO GRT-9010] 7388 gcell edges exceed the adjusted capacity by 10503 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1283.4, 510.6) (1311.0, 538.2) um: 145% of what detailed routing can fill; 11.0% of the die is above 100%.
   spare room: 81 groups, 46 of them in a gcell at 100% or more, highest gcell usage 125.0% on met3 at gcell 187,79, group g028

.. image:: pictures/r13_release_1_3_congestion.png

Result and what limits it
-------------------------

No attempt removed the overflow, and none was kept. The overflow and the
spares' room stay in ``signoff/pending`` (``global_route_overflow``,
``spare_room``) with the release 1.3 figures.
``scripts/route_usage.py`` measures what detailed routing used against the
gcells that global routing overflowed.

The limit is the band's height against the queues' wiring. A band of 24
gcell rows offers about 470 horizontal signal tracks at 20%, and the middle
of a queue asks for 370 of its own and about 100 for the traffic between
ingress, FIFOs, engines and statistics that passes it. The placer lays the
entries along the queue, and its own clusters cannot lay them out across it.
What would lower the demand is a queue whose entries are placed one after
another along the band with their compare gates beside them (the per-entry
nets are 59% of the queue's tracks at its middle), which needs either
placement guides that keep the gates with their entry without making a rigid
body, or an RTL grouping of each entry's logic that flat synthesis keeps.
The measurement also says that detailed routing carries this demand: the met1
and met3 tracks between the rails were 71% full on average in the overflowed
gcells and 89% at the 99th percentile, with no violation.

Not run or not checked: no attempt went through the route stage, since none
came near zero; the tree-stage overflow moves by about 20% from one placement
to the next with small changes (5,456 to 7,155 here, 4,153 to 13,353 in run
record r10), and no run compared seeds. Attempts 1 to 3 ran without the spare cells, and
attempt 2's south east end would have had no room for them. The
per-entry share rests on a cone trace that stops at registers and on nets
under 40 pins.
