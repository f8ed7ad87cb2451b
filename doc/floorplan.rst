Benguela-SGA floorplan
======================

.. image:: layout.png
   :alt: routed layout of benguela_sga, metal 1 to 5

The fourteen SRAM macros stand in three rows across the core of a 1.6:1 die on
the specification's outline, and the logic fills the two bands between the
rows and a zone along the west edge. Descriptors enter on the west edge behind
ingress. The engines of banks 0 and 1 lie in the south band beside their
macros, those of banks 2 and 3 in the north band, and the statistics macros in
the middle row reach both bands. The edge rows have no openings. The clock,
reset and test pins enter through the south gap nearest the middle of the
core, and the AHB-Lite pins through the two north gaps nearest the middle.
Every macro keeps its long edges horizontal, so that the met5 straps of the
power grid cross its vertical met4 supply bars.

The floorplan is built by ``flow/floorplan.tcl`` from the synthesized netlist.
It finds the macros by master and by the bank or pipeline index in their
instance names, so a change of hierarchy that keeps those indices needs no
edit. The script is drawn for four banks and stops with an error on another
count.

Macro rows
----------

.. list-table:: Macros
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Read port faces
     - Write port faces
   * - South
     - bank 0 list A, list B, head, bank 1 list A, list B
     - R0 (N)
     - south band
     - core edge
   * - Middle
     - statistics 0, statistics 1, bank 1 head, bank 3 head
     - R0, MX, R0, MX (N, FS, N, FS)
     - north, south, north, south band
     - south, north, south, north band
   * - North
     - bank 2 list A, list B, head, bank 3 list A, list B
     - MX (FS)
     - north band
     - core edge

The side of each macro's read port is read from the positions of its
``dout1`` pins in the LEF, and only R0 and MX are used. In the edge rows the
read port faces the band (``EDGE_ROW_READ`` is ``band``) and the write port
faces the core edge. With the read ports toward the core edge instead, the
read data entered the bands through the edge-row gaps and ran along them, and
global routing overflowed more (run record r05, trial A against trial D).

In the middle row each write port faces its own band, the one that holds the
logic writing the macro, and the read port, with its data outputs and only two
or three inputs, faces the other band. Turned the other way, the write data,
masks and addresses of every middle-row macro would cross a middle gap and run
along the macro (*Design review*, floorplan review at the outline).
Statistics macro 0 counts banks 0 and 1, whose burst FIFOs lie in the south
band, and macro 1 counts banks 2 and 3. The head macros of banks 1 and 3 sit
in the middle row above and below their banks' other macros, so that each of
these engines lies between its three macros.

.. list-table:: Macro positions in the layout of this release (um)
   :header-rows: 1

   * - Row
     - Lower and upper edge
     - West edges
   * - South
     - 51.80, 449.30
     - 50.14, 581.90, 1113.66, 1645.42, 2177.18
   * - Middle, statistics macros
     - 639.96, 1056.50
     - 140.30, 886.88
   * - Middle, heads of banks 1 and 3
     - 652.10, 1049.60
     - 1633.92, 2177.18
   * - North
     - 1238.60, 1636.10
     - 50.14, 581.90, 1113.66, 1645.42, 2177.18

Three rows are the only arrangement that fits the core. With its long edges
horizontal, a row across the core holds at most five 256x32 macros (479.78 by
397.5 um):

.. math::

   2 \cdot 40 + 5 \cdot 479.78 + 4 \cdot 50 = 2678.9\ \mathrm{um} \le 2686.86\ \mathrm{um}

Six would need 3208.7 um. Beside one 512x32 (683.1 by 416.54 um) a row holds
at most three 256x32, which need 2352.4 um where four need 2882.2 um. Beside
both 512x32 it holds at most two, which need 2555.8 um, or 2645.8 um with the
130 um west zone, where three need 3085.5 um. A column holds at most three
macros, because four 256x32 stacked need 2 x 40 + 4 x 397.5 + 3 x 50 =
1820 um against the core's 1670.08 um. At least three rows are therefore
needed. With the statistics macros in two rows, those rows would take at most
three bank macros each, eleven in all with a full third row. Both statistics
macros therefore share a row with two bank macros, and the other two rows
hold five each.

A column of three macros at the east end saves no row (a west one would stand
behind the 132 descriptor pins). It would leave rows only 2117 um long for the
other eleven macros, which then still need three rows of at most four, and it
would cut 530 um off both bands. The statistics row stands in the middle,
because as an edge row it would leave the middle row to five bank macros,
which would span the whole core with 52 um gaps and leave no west zone for
ingress.

.. list-table:: Spacing
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - Edge rows from the core edge
     - at least 40 um
     - room for the write-port pins on the outer edge and the pin strip
   * - Neighbouring macros
     - at least 50 um
     - pin access on the east and west edges and a vertical channel
   * - Edge-row gaps
     - four equal gaps of 51.99 um, no opening
     - the row's free width, shared by the gaps
   * - Middle-row gaps
     - three equal gaps of 63.70 um, 40 um at the east end
     - the row's free width after the west zone, shared by the gaps
   * - West zone
     - 130 um, west of the middle row
     - ingress behind the 132 descriptor pins
   * - Keep-out around each macro
     - 10 um
     - pin access on the band side
   * - Top edge of each macro
     - 0.8 um above a multiple of 6.9 um
     - pins clear of the global routing grid lines

The middle row leaves 171.1 um over its minimum gaps and its 40 um east end,
and the west zone takes 130 um of it. Macro ``x`` positions are on the 0.46 um
site grid, and each top edge is rounded to the 6.9 um grid away from the core
edge in the edge rows and to the nearest line in the middle row. Space left
over in a row goes equally into its gaps.

Outline
-------

The die is the largest 1.6:1 rectangle within the specification's outline
goal of 4,580,000 um2 (*Benguela-SGA specification*, Size) whose core lies on
the site and row grid. The script starts from the width of a 1.6:1 die of
exactly the goal's area, takes the core width in whole sites and the height of
the 1.6:1 die in whole rows, and removes one site at a time until the die fits
the goal. The die keeps a margin of 10 um on every side, rounded up to whole
sites and rows, so the core starts at (10.12, 10.88). The edge rows need
2678.9 um of the core's width and the middle row 2645.8 um, so the outline,
not the macros, sets the width.

.. list-table:: Outline of the layout of release 1.2
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 2707.10 x 1691.84 um (4,579,980 um2, 1.600:1)
   * - Core
     - 2686.86 x 1670.08 um (5,841 sites, 614 rows)
   * - Standard cells at synthesis
     - 529,864 um2 (526,939 um2 in release 1.1)
   * - Rows, pin strips and south entry included
     - 944,410 um2 (937,428 um2)
   * - Rows taken off for pin channels
     - 4 (5)
   * - Starting utilization
     - 56.1% (56.2%)

The rows are solved to the 56% target (``CORE_UTILIZATION``) after the macros
are placed. Rows are taken off the band edges that face macro pins, one row at
a time in turn around the four band edges, until the rows hold the cells at
56% or more. Four rows came off in release 1.2, one at each band edge, and
five in release 1.1, two at the foot of the south band and one at each other
band edge. They leave routing-only pin channels, through
which the wires from the macro pins enter the bands and where the queues
would otherwise pack against the keep-outs. At 56% the placed logic fills
about 72% of the rows.

Release 1.0 used a 4.90 mm2 floorplan with an opening in each edge row (die
2799.56 x 1748.96 um, 36.8% starting utilization). The trials that led from
it to this floorplan are in the run records of the outline trials (r05) and
of the outline closure (r07).

Regions
-------

Rows are made only where cells may go. The gaps between neighbouring macros,
the 10 um keep-outs, the pin channels and the edge channels between the pin
strips and the core edge carry wires only and have no rows, so no cell, tap
or repair buffer can land in them. This also keeps the placer out of the
channel mouths, where the routes between the bands and the macro pins meet.

.. list-table:: Placeable regions of the layout of this release
   :header-rows: 1

   * - Region
     - Extent (um)
     - Rows (um2)
   * - West zone
     - x 10.12 to 130.30, y 459.30 to 1228.60
     - 92,128
   * - South band
     - x 130.30 to 2696.98, y 464.74 to 627.24
     - 411,901
   * - North band
     - x 130.30 to 2696.98, y 1069.22 to 1225.88
     - 390,957
   * - South strip
     - x 10.12 to 2696.98, y 35.36 to 40.80
     - 14,617
   * - North strip
     - x 10.12 to 2696.98, y 1648.32 to 1653.76
     - 14,617
   * - South entry
     - x 1603.44 to 1635.42, y 40.80 to 459.30
     - 13,209

The bands are about 160 um high between their pin channels. The strips and
the south entry count in the starting utilization, but in none of the regions
that the check measures after placement.

The pin strips, two rows each (``STRIP_ROWS``), run along the outer side of
each edge row, just outside its keep-out, and hold pin cells only. The write
ports of the edge macros face the core edge, so the last wire to each of their
inputs runs around the macro, mostly on met4. Where that wire ends on an SRAM
input, its met4 side area alone breaks the antenna rule, by up to four times
at a tie-driven pin, and no number of diodes on the net offsets it. The
placement stage therefore blocks the strips while it places the logic, and
then moves each tie cell of such a pin into the strip beside it and gives
every other such pin a ``sky130_fd_sc_hd__buf_8``, whose input gate is twelve
times the SRAM pin's. The long wire then ends on that gate. The two or three
inputs on the read side of each middle-row macro get the same cells in the
other band. Clock pins are never buffered. In the layout of this release the
step placed 490 buffers and moved 50 tie cells.

The south strip also holds the clock generator at the ``clk_core`` pin, so
that the three trees start beside it. It contains the divider, its reset
synchronizer, the bypass muxes, the delay cells and the gates that feed the
divider flops, 13 cells in the layout of this release.

The south entry is a column of rows in the south gap nearest the middle of the
core, from the strip up to the band. It is kept for the clock generator and
the clock trunks, which rise through it into the band through buffers rather
than as one long wire, and it is blocked while the logic is placed. Without
rows there the trees came out late, and with the rows open to the placer they
became the tightest spot of the global route (run record r05, trials A and C).

The floorplan check splits each band at the middle of the gap between
statistics macro 1 and the head macro of bank 1, so that the east end, where
the engines of banks 1 and 3 lie between their macros, is measured on its own.
No region may exceed 78% at placement. The 65% limit of release 1.0 cannot
hold at a starting utilization of 56%, where the placed logic fills about 72%
of the rows. The limit comes from the outline trials. Trial A routed with no
router violation with its densest region at 77.3%, and the layout of this
release, at 76.7%, routed clean. Trial E's 79.2% was never routed, and the
trial that removed the synthesis buffers before placement (run record r07)
reached 79.8% in the west zone. The limit of 78% lies between the densest
region that routed clean and the lowest that did not route or was not tried.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
     - Layer
   * - ``desc0_*``, ``desc1_*``
     - west
     - between the keep-outs of the edge rows
     - met3
   * - ``hwdata``, ``haddr``, ``htrans``, ``hsize``, ``hwrite``, ``hsel``
     - north
     - the west one of the two gaps nearest the middle, 5 um clear of the
       macros
     - met2
   * - ``hrdata``, ``hready``, ``hreadyout``, ``hresp``, ``hclk``,
       ``hresetn``
     - north
     - the east one of the two gaps nearest the middle, 5 um clear of the
       macros
     - met2
   * - ``clk_core``, ``rst_n``
     - south
     - the middle of the south entry, 4.6 um apart
     - met2
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the south entry, 5 um clear of the macros
     - met2

The two gaps nearest the middle of each edge row are equally near, 265.9 um
from it. The clock, reset and test pins take the east one of the south row,
because from the west one the bank and statistics trunks came out longer (run
record r05, trial G). A gap less 5 um on each side holds 91 met2 pins at one
track apart, which the 90 AHB-Lite pins would all but fill. They are
therefore split over both north gaps, the 53 of the write side in the west one
and the other 37 in the east one. Their
wires then run straight through the gaps into the north band.

``flow/pins.tcl`` finds the gaps and the west stretch from the macro rows as
placed, so it needs no coordinates. The floorplan stage places the pins once,
and placement places them again after a first global placement, within the
same stretches, against the cells that read them. A port that matches no
interface stops the script.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - met1
     - horizontal
     - 0.48
     - every row
     - cell rails
   * - met4
     - vertical
     - 1.6
     - 55.2
     - straps over the logic, cut at the macros
   * - met5
     - horizontal
     - 3.2
     - 68.0
     - straps over the whole core, block pins

The supply nets are ``VPWR`` and ``VGND``, joined to the cells' ``VPWR``,
``VPB``, ``VGND`` and ``VNB`` and to the macros' ``vccd1`` and ``vssd1``. The
met5 straps run over the macros, which have no met5 obstruction, and meet the
two met4 bars of each supply at the east and west ends of every macro. A
397.5 um macro is crossed by five or six straps, so each supply of a macro has
at least ten via4 arrays. Signals keep met1 to met4, and the met4 straps take
about 8% of the met4 tracks.

There are 25 ``VPWR`` and 25 ``VGND`` straps on met5, and the chip's supply
meets them at their west and east ends. All but one span the core from edge
to edge. The 68 um pitch leaves no ``VPWR`` strap between the core edge and
the south macro row, and the grid has one more there, at y 28.9 um below the
south strip, which ends at x 2660.5 um, 36 um short of the east edge, so it is
fed at its west end alone. The final stage finds all 517,630 supply pins of the layout of
this release on the grid.

The grid is sized for static IR drop within 3% on each rail, 54 mV at the
1.80 V of the typical corner at which sign-off reads the drop. The
specification's macro estimates come to 54 mW (4 mW for each of twelve
256x32, 3 mW for each of two 512x32). Sign-off's power check gives 151.5 mW
for the func workload at tt_025C_1v80, 80.0 mW of it in the macros and
71.6 mW in the logic, about 84 mA on each rail. A 256x32 macro's 2.2 mA
spreads over at least ten via4 arrays. The chip's ring feeds each met5 strap
at its ends on the core edge, 49 points on ``VPWR`` and 50 on ``VGND``, and
sign-off's IR check on the layout of this release, fed at those points, gave:

.. list-table:: Static IR drop of the layout of this release (estimate)
   :header-rows: 1

   * - Net
     - Worst drop
     - Place
   * - ``VPWR``
     - 12.7 mV (0.71%)
     - a clock leaf buffer in the south band, (1244.3, 497.8) um
   * - ``VGND``
     - 11.0 mV (0.61%)
     - a clock trunk inverter at the top of the south band, (1216.7, 625.6) um

The worst drops lie in the middle of the south band, farthest from the strap
ends on both core edges. The grid meets the limit with a wide margin, so its
pitches are set by routing room and current density rather than by drop.

These figures rest on the SRAMs' typical-only power views, and the chip's
own grid up to the strap ends takes its share of the drop on top.

Scan
----

After the power grid, ``flow/scan_swap.tcl`` gives every flop its muxed scan
twin from the cell library (``dfrtp`` to ``sdfrtp``, ``dfxtp`` to
``sdfxtp``, ``dfstp`` to ``sdfstp`` and so on), with ``SCE`` on ``scan_en``
and ``SCD`` on the flop's own output until the chains are stitched. The four
flops clocked straight from the ``clk_core`` pin, the two divider flops and
their reset synchronizer, stay plain, because a chain through them would give
the divider data loads ahead of the clock tree. A flop without a scan twin
stops the stage.

After the timing-driven global placement, ``flow/scan_stitch.tcl`` builds
eight chains by location. Each flop's clock tree is traced back through
buffers and clock gates to its bypass mux or port. Chain 7 takes the ``hclk``
tree, and chains 0 to 6 share the core, bank and statistics trees in
proportion to their flops, one tree to a chain, so no chain needs a lockup
latch. A tree's flops are cut into chains by ``x``, and each chain runs as a
serpentine of 20 um stripes. A chain never ends on the first stage of a
synchronizer (a flop whose data comes from a constant, a port or another
tree). The last flop of each chain replaces the tie that drove its
``scan_out`` in the netlist.

.. list-table:: Chains of the layout of this release
   :header-rows: 1

   * - Chains
     - Tree
     - Flops each
   * - 0, 1
     - ``clk_bank``
     - 1,447 and 1,448
   * - 2, 3
     - ``clk_stat``
     - 1,128
   * - 4, 5, 6
     - ``clk_core``
     - 1,325
   * - 7
     - ``hclk``
     - 62

Placement
---------

``flow/place.tcl`` repairs tie fan-out and blocks the pin strips and the south
entry. It places once to set the pins, then runs timing-driven and
routability-driven global placement against the functional constraints at the
slow corner, stitches the chains and frees the strips. It then moves the
clock generator to the ``clk_core`` pin, places the pin cells, buffers the
ports, repairs slew, capacitance and fan-out, repairs setup with ideal clocks,
and legalizes. Tie cells and ``and2_0`` keep one free site on each side at
every legalization, because beside some cells (``and2_0`` beside ``buf_1``)
they break the poly rule npc.2. The settings are in ``flow/settings.tcl``.

Each cell is padded by one site during global placement at a target density of
0.80 (``PLACE_DENSITY``). Release 1.1 placed at 0.90. Without the padding, at
0.85, global routing stopped with edges short of tracks (run record r05,
trial B). In release 1.2 the statistics unit stands beside its macros at the
west end of the middle row and spreads into the west zone, which it took to
79.6% at placement, over the 78% limit. A density cap of 75% over the west
zone (``WEST_ZONE_DENSITY``, a blockage with a maximum density that is
removed after global placement) keeps room for ingress there without taking
the zone's rows from the other units. The density target was chosen by the
global route overflow at the tree stage among the targets that pass the
region check (run record r10).

Release 2.0's netlist took the south east end to 78.4% at placement. The two
east ends, east of the gap between the middle row's second and third macros,
get a light cap of the same kind (``EAST_END_DENSITY``, 0.97). A cap scales
the placement density inside it. A cap of 0.94 took the ends to 75% and
moved the rest into the bands, whose queue areas hold the overflow, and a cap
over the south end alone moved its cells into the north end (79.0%).

The scan enable tree is built by the electrical repair, which buffers for
slew and load and once left a net with 85 loads. A maximum fan-out of 64 on
the design holds the tree to the floorplan check's limit. Before the clock
tree only the ideal clock nets exceed it, and repair leaves those alone.

.. list-table:: Regions at placement, layout of release 2.0 with its spares (``make check``)
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Filled
   * - West zone
     - 95,284
     - 60.6%
   * - South band
     - 238,541
     - 75.6%
   * - South east end
     - 178,968
     - 77.4%
   * - North band
     - 222,639
     - 77.1%
   * - North east end
     - 166,795
     - 76.6%
   * - All rows, strips and south entry included
     - 944,410
     - 73.1%

The check measures its regions between the macro edges.

At placement, with ideal clocks at the slow corner, the worst setup slack is
+1.393 ns on the layout of release 2.0 and no endpoint fails.

Logic in the bands
~~~~~~~~~~~~~~~~~~

The placer keeps most units together in one stretch of a band. In release 1.2
the statistics unit and its histograms stand in the west zone and the west
ends of both bands, beside their macros, with the AHB-Lite slave under its
pins. Each queue stands beside its engine: queues 0 and 1 in the south band,
queues 2 and 3 in the north band, queue 3 next to engine 3. The ingress lane
registers stay at the descriptor pins, and each bank's copy of the push words
stands beside its queue, so the words of one bank reach only that bank. In
release 1.1 the statistics unit stood in the east half of the north band and
queue 3 in the south band, away from its engine.

Trial D (run record r05), on the same floorplan, routed 4.35 m of wire, as
much as release 1.0's 4.34 m, and the layout of this release routed 4.32 m.
The smaller outline therefore costs no wire, but the same wire must pass
through bands about 160 um high. The largest classes of trial D's wire are
listed below.

.. list-table:: Routed wire by class, trial D
   :header-rows: 1

   * - Class
     - Share
   * - Within the queues
     - 27%
   * - Descriptor distribution from ingress
     - 16%
   * - Engines to their macros
     - 12%
   * - Within the engines
     - 9.5%

Spare cells
-----------

The layout holds 81 groups of spare cells, so that a fault found after
tape-out can be mended by changing metal only (see *Benguela-SGA integration
notes*, Metal-only fixes). Every group holds the same mix, and every standard
cell of the logic has a complete group within 100 um, measured in a straight
line from the cell's centre to the centre of the group's bounding box. Fill,
tap, spare and clock tree cells are not counted. ``flow/spares.tcl`` places
the groups in the place stage, after global placement and the scan stitching
and before the pin cells and repair, and no later stage moves, resizes or
ties them anew.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Use in a fix
   * - ``inv_2``, ``inv_4``
     - 2, 1
     - 7.51, 6.26
     - the complement of a term, an enable or a ready, or a select that
       drives a whole register field
   * - ``buf_2``, ``buf_4``
     - 1, 1
     - 5.00, 7.51
     - a repeater on a net brought to a group up to 100 um away, or hold
       delay on a new short path
   * - ``nand2_1``, ``nand3_1``
     - 2, 1
     - 7.51, 5.00
     - a qualified handshake (a valid and a ready), or a three-term decode
       such as the slave's transfer (``hsel``, ``htrans[1]``, ``hready``)
   * - ``nor2_1``, ``nor3_1``
     - 2, 1
     - 7.51, 5.00
     - an OR term of a decode, or the reduction of the equality bits of a
       short compare such as a flow index match
   * - ``a21oi_1``, ``o21ai_1``
     - 1, 1
     - 5.00, 5.00
     - the next state of a bit with set, hold and clear, or a carry term of
       a counter
   * - ``a22oi_1``, ``o22ai_1``
     - 1, 1
     - 7.51, 6.26
     - a two-way select in the inverted form that synthesis uses throughout
       the netlist
   * - ``xor2_1``, ``xnor2_1``
     - 1, 1
     - 8.76, 8.76
     - the toggle of a count bit (queue age pointers, FIFO pointers, a
       histogram bin) or one bit of an equality compare
   * - ``mux2_1``
     - 1
     - 11.26
     - a mux select, or the hold of a register field bit
   * - ``dfrtp_1``
     - 2
     - 50.05
     - a state, count or handshake bit with asynchronous reset, the flop
       that the units use before scan insertion; with ``RESET_B`` high it
       stands in for a flop without reset
   * - ``conb_1``
     - 1
     - 3.75
     - the group's tie (``LO`` on every spare input, ``HI`` free for a fix)
   * - Group
     - 21
     - 157.65
     -

The spare flop is the plain ``dfrtp_1`` and not the scan flop that the units
carry after scan insertion. Spares stay out of the chains, and the floorplan
check fails on a scan flop that is in no chain. A flop that a fix takes into
the logic is therefore not scanned. The kit's spare cell
(``sky130_fd_sc_hd__macro_sparecell``) is not used. Its gates are wired to its
own tie inside the cell, and its only signal pin is the tie output, so a fix
would have to edit wiring inside a library cell. It also has no flop, XOR,
mux or AOI gate.

The script finds the rows and macros by query and joins the rows into areas
(the two bands, the west zone, the pin strips and the south entry). Each area
is covered by evenly spaced groups on a line along its long side, about one
group every 115 um in a band and every 185 um in a pin strip, with a group of
its own for any row stretch left out of reach. Each group then moves, within
40 um, to the spot with the fewest signal pins within 25 um that still keeps
every cell within reach. A group takes three rows about 20 um wide (two in a
pin strip), is placed ``FIXED``, and keeps four free sites at both ends of
each of its rows through placement blockages until the final stage fills
them.

Every input of a group is tied to the ``LO`` of its tie cell
(``spare_gNNN_tie_lo``), and the outputs are open. The gates, the tie cells
and the tie nets are dont_touch, so repair, buffer removal and tie merging
leave them alone. The flops cannot be dont_touch, because the tree builder
stops on a register that is. With their clock pin on the tie they hang on no
clock net and have no timing path, so neither the tree nor repair reaches
them, and ``scripts/check_flow.py`` accepts an unclocked clock pin only where
a tie cell drives it. Instances are named ``spare_gNNN_CELL_N`` and
``spare_gNNN_tie``.

.. list-table:: Spare groups by region (release 1.3, ``build/benguela_sga/handoff/benguela_sga.spares.txt``)
   :header-rows: 1

   * - Region
     - Groups
     - Area (um2)
   * - West zone
     - 5
     - 788
   * - South band
     - 13
     - 2,050
   * - South east end
     - 10
     - 1,577
   * - North band
     - 12
     - 1,892
   * - North east end
     - 9
     - 1,419
   * - South pin strip
     - 15
     - 2,365
   * - South entry
     - 3
     - 473
   * - North pin strip
     - 14
     - 2,207
   * - Total
     - 81
     - 12,770

The 12,770 um2 are 1.9% of the cell area at placement. The south east end,
which holds engine 1 between its macros, reaches 77.4% at placement with its
ten groups on the layout of release 2.0.
``scripts/spare_table.py`` writes the table of every spare cell (group,
instance, cell, position, orientation, region) for the hand-off folder and
fails where a group is incomplete, where a spare input leaves its own tie net
or where a logic cell has no complete group within 100 um. On a copy of the
placed DEF without the 21 cells of group ``g034`` it reported 441 cells of
the bank 1 engine out of reach. On the final layout of release 1.3 the
farthest of 68,966 logic cells lies 99.3 um from a complete group.

The base's own wiring keeps clear of met1 and met2 over the spare cells, so
that a fix can reach their li1 pins through ``mcon`` and met1. The route
stage routes the tie nets alone on met1 and met2, every other net set aside,
and holds their wiring as special wiring. A routing blockage on met1 and met2
then covers each row of every group from its first spare cell to its last,
between the rails, with openings of 0.3 um around the tie wiring, the spare
cells' met1 pins and the pins of any other cell in the row
(``SPARE_BLOCKAGE_LAYERS``, ``SPARE_BLOCKAGE_MARGIN``), and placement
blockages close the free sites between spares while it stands. After
detailed routing and the antenna rounds the blockage is lifted and the tie
nets take their wiring back as ordinary routed nets. On release 2.0 the
blockage covers 6,630 um2 a layer over 214 rows. The ECO stage runs after it
is lifted and put met1 over spare pins in 16 of the 81 groups (at most 8.3%
of a group's pin area, ``make spare-access``).

The spares stand among the logic of the bands, which global routing
overflows (see Routing and ECO). The route stage reports the highest usage of
any layer in the gcells under each group (``route/reports/spare_room.rpt``).
On release 1.3, 46 of the 81 groups stand in gcells that global routing fills
to 100% or more, up to 125% on met3, all in the queue areas of both bands.
On release 2.0 the report leaves out the blocked layers, and 48 groups stand
in gcells at 100% or more on met3 or met4, up to 127.3%.
A group must stay within 100 um of the logic it serves, so it cannot leave
those areas. A region adjustment of 50% under every group, tried at the
route stage of an earlier build with the same spares (run record r13), did
not empty those gcells (69 groups then read 100% or more) and raised the
overflow from 5,790 to 10,830 tracks, so it was not kept. Trial fixes at
three groups of release 2.0 (``make trial``, *Benguela-SGA integration
notes*, Metal-only fixes) reached every spare pin, and one routed clean,
while at the two fullest the branches on the tapped base nets left 52 and
48 router violations. The miss is listed in ``signoff/pending`` as
``spare_room``.

Routing and ECO
---------------

``flow/route.tcl`` first routes the spare tie nets alone and holds them while
a routing blockage on met1 and met2 covers the rows of every spare group
(see Spare cells). From release 2.1 it then routes the clock trunks alone and
holds them too (*Benguela-SGA clocking*, Construction). It then routes
globally on met1 to met4 with a 20% layer adjustment, repairs antennas, slew,
load, setup (0.3 ns margin from release 2.1) and hold (0.15 ns margin) on
the global routes, routes in detail, gives the trunks back their wiring, and
runs OpenROAD's antenna check on the routed layout, giving each listed pin
two diodes, then a buffer, and routing again, for at most five rounds. An
antenna buffer listed again after its diodes is swapped for a ``buf_8``,
which has three times its gate area, since a second buffer beside it would
leave the same wire on the same gate. Last
it lifts the blockage, gives the tie nets back their wiring and checks the
whole layout again. The ECO stage repairs hold to 0.2 ns from release 2.1.

The kit's technology LEF gives met3 and met4 no minimum hole area, while the
kit's rules (m3.7, m4.7) ask for 0.2 um2, and the router once closed a met3
ring round a hole of 0.145 um2 that sign-off's DRC check failed. The layout
therefore reads a copy of the LEF, made by the Makefile, with the rule on
both layers.

.. list-table:: Routing of the layouts of releases 1.3 and 2.0
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Global route, tracks over the adjusted capacity
     - 10,503 on 7,388 gcell edges, none short of free tracks
     - 13,224 on 8,751 gcell edges, none short of free tracks
   * - Overflow by layer (met1, met2, met3, met4)
     - 2,746, 247, 7,372, 138 tracks
     - 4,013, 295, 8,694, 222 tracks
   * - Tightest gcell
     - 145% near (1297.2, 524.4) um, 11.0% of the die above 100%
     - 147% near (1393.8, 579.6) um, 11% of the die above 100%
   * - After the route stage's repair
     - 10,477 tracks on 7,500 gcell edges
     - 13,766 tracks on 9,000 gcell edges
   * - Spare groups in gcells at 100% or more
     - 46 of 81, highest 125.0% on met3 (every layer)
     - 48 of 81, highest 127.3% on met3 (met3 and met4)
   * - Detailed route
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations
   * - Routed wire
     - 4,190,524 um
     - 4,272,231 um

The overflow lies on the horizontal layers in the bands, where the queues
stand. The bands are about 160 um high, and each queue's per-entry nets run
the queue's length, since the placer spreads every entry along the whole
queue (run record r13). The tightest gcells lie in queue 0's stretch of the
south band. The overflow
counts only against the capacity that the 20% adjustment leaves, every edge
still has free tracks, and detailed routing ends with no violation.

``flow/eco.tcl`` is the post-route ECO stage. It extracts the routed layout at
the slow and fast corners with the kit's rules, as the final stage does, and
times both modes. With every worst slack at its margin and no slew or
capacitance to mend it writes the layout on unchanged. Otherwise it runs
rounds, at most four (``ECO_ROUNDS``), while a worst slack is short of its
margin or a slew is within 10% of its limit. Each round repairs setup by
sizing and pin swaps alone to a margin of 0.35 ns (``ECO_SETUP_MARGIN``), hold
to 0 with buffers (``ECO_HOLD_MARGIN``), slews within 10% of their limit
(``ECO_SLEW_MARGIN``) and broken capacitance limits. It legalizes the new and
resized cells with all others locked, routes only the nets on cells that
changed or moved, repeats the antenna rounds and extracts again. A round can
leave new misses where a rerouted wire detours, so the rounds go on after one
that made things worse, and the stage passes on the best round seen: the
fewest violating checks, then the highest worst setup slack.

Setup is mended without buffers, because on full rows a new buffer lands
wherever a site is free, often far from its net (run record r05, trial A). The
setup margin keeps the closing paths clear of the few picoseconds by which
sign-off's extraction and the flow's can differ, and the slew margin covers a
1.5 mm SRAM data input that sign-off's extraction read 5% slower than the
flow's.

.. list-table:: ECO stage on the layout of release 1.3, extracted (ns)
   :header-rows: 1

   * - Figure
     - Before
     - Round 1, passed on
   * - Worst setup slack, func at the slow corner
     - 0.501
     - 0.501
   * - Violating checks (negative slacks, slews, loads)
     - 0
     - 0
   * - Checks short of their margins
     - slews within 10% of the limit
     - 0
   * - Worst hold slack, func and shift at the fast corner
     - 0.150, 0.150
     - 0.150, 0.150
   * - Cells added or resized
     -
     - 6
   * - Nets routed again
     -
     - 10

On the first build of release 1.3, with a setup margin of 0.05 ns, the
round that mended the slews took a descriptor input from +0.501 to +0.254 ns,
which sign-off read as +0.285 ns, under release 1.1's +0.294 ns that later
releases keep (run record r14). The margin is therefore 0.35 ns. On release
1.2's layout one round mended four slews near their limit and left setup at
0.209 ns.
On a layout of the same floorplan with another clock tree (run
record r07, trial H6) the stage began at -0.194 ns, its second round lowered
the worst setup slack after the first had left three slews over the limit,
and the fourth round, at +0.051 ns, was passed on. Every round routed with no
router violation and no antenna fault, and the final stage measures +0.208 ns
on its own extraction.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a DEF of the power grid stage or later,
the flow settings and the LEF views, prints each check and exits non-zero on
any miss or on an input that it cannot read. ``make check`` runs it on the
power grid DEF, where it measures the outline, the macros, their supply and
the starting utilization, and on the placed DEF, where it also measures the
regions, the pins and the scan chains. Both pass every check on the layout of
this release.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Passes when
   * - outline
     - the die is 1.6:1 within 1% and within the outline goal of the
       specification's limits
   * - macro rows
     - five macros in each edge row and four in the middle row
   * - macro orientation
     - R0, MX, MY or R180 only, and the edge rows read to the side that
       ``EDGE_ROW_READ`` in the flow settings names (the bands unless set)
   * - macro distances
     - every macro 40 um or more from the core edge and 50 um or more from
       its neighbours
   * - macro supply
     - every met4 supply bar of every macro has two or more via4 arrays to
       met5 straps of its own net
   * - keep-outs
     - no placed cell within the keep-out of a macro
   * - pin sides
     - every signal pin on its edge and stretch, on met1 to met4
   * - routing layers
     - the settings route signals on met1 to met4, and no signal wire is on
       another layer
   * - utilization
     - before placement, the cells at synthesis fill 56% to 57.5% of all rows
       (pin strips included), and after placement no region is above 78%
   * - divider loads
     - the divider flops drive only their own next state and the data inputs
       of the two bypass muxes
   * - scan chains
     - after placement, eight chains run from ``scan_in`` to ``scan_out``,
       chain 7 on ``hclk`` and the others on trees rooted at ``clk_core``, with
       a lockup latch wherever the tree changes, none ending on a synchronizer,
       and every scan flop in exactly one chain
   * - scan enable
     - after placement, ``scan_en`` reaches every scan flop through a buffer
       tree, never inverted, with at most 64 loads a net

A miss of the outline or the starting utilization that ``signoff/pending``
lists under ``floorplan_outline`` or ``floorplan_utilization`` is printed as
OPEN and does not fail the check. Before those rows were listed, the check
failed on the power grid DEF of commit ``5cb57cd``, the floorplan of release
1.0::

   FAIL outline: die 2799.56 x 1748.96 um (4896318 um2), 1.601:1 against 1.6:1 within 1%
        die 4896318 um2 above 4580000 um2
   FAIL starting utilization: 36.8% of the rows (526939 um2 of 1433049 um2)
        36.8% against 56% to 57.5%

The check failed as it should on a copy of the placed DEF with one macro
turned to R270, and on a copy with one scan link cut::

   FAIL macro orientation: R0, MX, MY or R180 only, edge rows read toward the bands
        g_bank[0].u_engine.g_macro[0].u_head.u_sram is turned (E)
   FAIL scan chains: 8 chains from scan_in to scan_out, one clock tree each or a lockup latch between
        chain 0 breaks after 540 flops (0 scan loads)

It failed on the placement of the trial that removed the synthesis buffers
before placement (run record r07)::

   FAIL utilization: 73.2% overall, no region above 78%
        west zone at 79.8%
        south east end at 78.2%
