Benguela-SGA floorplan
======================

.. image:: layout.png
   :alt: routed layout of benguela_sga, metal 1 to 5

The fourteen SRAM macros stand in three rows across a 1.6:1 core, and the
logic fills the bands between the rows, a zone along the west edge and two
openings in the edge rows. Descriptors enter on the west edge behind ingress,
the queues and engines of banks 0 and 1 share the south band with their
macros, those of banks 2 and 3 the north band, and the statistics macros in
the middle row reach both bands. The clock, reset and test pins enter through
an opening in the south row, the AHB-Lite pins through an opening in the north
row. Every macro keeps its long edges horizontal, so that the met5 straps of
the power grid cross its vertical met4 supply bars.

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
   * - South
     - bank 0 list A, list B, head; opening; bank 1 list A, list B
     - R0
     - south band
   * - Middle
     - statistics 0, statistics 1, bank 1 head, bank 3 head
     - MX, R0, MX, R0
     - south, north, south, north band
   * - North
     - bank 2 list A, list B, head; opening; bank 3 list A, list B
     - MX
     - north band

The side of each macro's read port is read from the positions of its
``dout1`` pins in the LEF, and the orientation is chosen so that this side
faces the band that holds the macro's own logic. The write port then faces
the core edge or, in the middle row, the other band. Statistics macro 0 counts
banks 0 and 1, whose burst FIFOs lie in the south band, and macro 1 counts
banks 2 and 3. The head macros of banks 1 and 3 sit in the middle row above
and below their banks' other macros, so that each of these engines lies
between its three macros.

.. list-table:: Spacing
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - Edge rows from the core edge
     - at least 40 um
     - room for the write-port pins on the outer edge
   * - Neighbouring macros
     - at least 50 um
     - pin access on the east and west edges and a vertical channel
   * - South opening
     - 100 um, between banks 0 and 1
     - clock, reset and test pins, clock generator
   * - North opening
     - 150 um, between banks 2 and 3
     - 90 AHB-Lite pins and the slave
   * - West zone
     - 250 um, west of the middle row
     - ingress behind the 132 descriptor pins
   * - Keep-out around each macro
     - 10 um
     - pin access on the band side
   * - Top edge of each macro
     - 0.8 um above a multiple of 6.9 um
     - pins clear of the global routing grid lines

Macro ``x`` positions are on the 0.46 um site grid, and each top edge is
rounded to the 6.9 um grid away from the core edge in the edge rows and to the
nearest line in the middle row. Space left over in a row goes equally into its
gaps, so the south row, which has the narrower opening, has gaps of 66.7 um.

Outline
-------

The outline is the narrowest 1.6:1 rectangle whose rows hold the netlist's
standard cells at 56% utilization, counted over the rows alone. The edge rows
set a lower bound on the width, since they hold five 256x32 macros
(479.78 by 397.5 um) each:

.. math::

   W_{min} = 2 \cdot 40 + 5 \cdot 479.78 + 3 \cdot 50 + 150 = 2778.9\ \mathrm{um}

The middle row needs less (250 + 2 x 683.1 + 2 x 479.78 + 3 x 50 + 40 =
2765.8 um). The die keeps a margin of 10 um on every side, rounded up to whole
sites and rows, so the core starts at (10.12, 10.88).

.. list-table:: Outline from the first netlist
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells (55,836 instances, before scan)
     - 518,652 um2
   * - Die
     - 2799.56 x 1748.96 um (4.90 mm2, 1.601:1)
   * - Core
     - 2779.32 x 1727.20 um
   * - Macros
     - 2,857,615 um2
   * - Rows (placeable area)
     - 1,258,597 um2
   * - Starting utilization
     - 41.2%

The frozen RTL's netlist has 526,939 um2 of cells, 41.9% of the same rows
(*Benguela-SGA specification*, Size). The macros, not the cell area, bound
this outline. The rows of the narrowest
core would reach 56% only with 705,000 um2 of cells, so the core grows beyond
this size only if synthesis gives more than that. The specification's outline
goal of 4.58 mm2 therefore needs another floorplan.

Floorplans at the outline
-------------------------

The specification's outline goal is a die of at most 4,580,000 um2, the
1.6:1 die whose rows hold the frozen netlist at 56% (*Benguela-SGA
specification*, Size). Floorplans for it were drawn, reviewed before layout
(*Design review*, floorplan review at the outline) and tried in build folders
of their own. None met every target, so the layout above, which passes every
other check, stays the block's floorplan, and the outline goal and the
starting utilization stay open in ``signoff/pending``. The trials and their
figures are in the run record of the outline trials
(``runs/r05_outline_trials.rst``).

All of them keep three macro rows, the only arrangement that keeps every
macro's long edges horizontal in this height.

.. list-table:: Sizes of the outline floorplans
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 2707.10 x 1691.84 um (4,579,980 um2, 1.600:1)
   * - Core
     - 2686.86 x 1670.08 um
   * - Edge rows
     - five macros, 40 um from the core edge, four gaps of 52.0 um, no
       opening
   * - Middle row
     - west zone 130 um, three gaps of 63.7 um, 40 um east end
   * - Bands between the keep-outs
     - about 160 um each, against about 200 um in the floorplan above
   * - Rows
     - 936,800 to 937,600 um2 (56.2% to 56.3%), pin strips included
   * - Pins
     - AHB-Lite through the two north gaps nearest the middle, clock, reset
       and test through the south gap nearest the middle

The rows are solved to 56% by taking rows off the band edges that face macro
pins, so the logic stands at about 72% of the rows after placement, where the
floorplan above stands at 48%. The wiring is the same (6.07 m at global route
in trial A, 5.88 m above), and the bands are 20% lower, so the east-west
tracks in the bands run short. Global routing ended 8,000 to 15,000 tracks over
the capacity left by the 20% layer adjustment, mostly on met3 in the middle of
both bands, where the queues stand. Two floorplans still routed with no router
violation. The best of them (trial D: read ports toward the bands, middle-row
write ports toward their own band, rows in the south entry kept for the clock
trunks) ended 0.015 ns short of setup after the ECO stage, and its statistics
tree reached 4.067 ns from the ``clk_core`` pin against the 4.0 ns limit.
Where the macros leave so little height, the trunks cross gaps and channels
with no rows, and the trees came out 0.07 to 0.5 ns later than above.

Regions
-------

Rows are made only where cells may go. The gaps between neighbouring macros
and the 10 um keep-outs carry wires only and have no rows, so no cell, tap or
repair buffer can land in them. This also keeps the placer out of the channel
mouths, where the routes between the bands and the macro pins meet.

The strips between the edge macro rows and the core edge (30 um of rows each,
181,434 um2 together) hold pin cells only. The write ports of the edge macros
face the core edge, so the last wire to each of their inputs runs around the
macro, mostly on met4. Where that wire ends on an SRAM input, its met4 side
area alone breaks the antenna rule, by up to four times at a tie-driven pin,
and no number of diodes on the net offsets it. The placement stage therefore
blocks the strips while it places the logic, and then moves each tie cell of
such a pin into the strip beside it and gives every other such pin a
``sky130_fd_sc_hd__buf_8``, whose input gate is twelve times the SRAM pin's.
The long wire then ends on that gate. The strips are left out of the
utilization figures.

.. list-table:: Placeable regions of the first outline
   :header-rows: 1

   * - Region
     - Extent (um)
     - Rows (um2)
   * - West zone
     - x 10.1 to 249.9, y 459.3 to 1283.8
     - 200,720
   * - South band
     - x 249.9 to 2789.4, y 459.3 to 657.6
     - 496,038
   * - North band
     - x 249.9 to 2789.4, y 1094.1 to 1283.8
     - 469,275
   * - South opening
     - x 1632.9 to 1713.2, y 10.9 to 459.3
     - 35,051
   * - North opening
     - x 1599.8 to 1729.7, y 1283.8 to 1738.1
     - 57,513

The floorplan check splits each band at the middle of the gap between
statistics macro 1 and the head macro of bank 1, so that the east end, where
the engines of banks 1 and 3 lie between their macros, is measured on its own.
No region may exceed 65% at placement, since denser logic does not route on
met1 to met4 here.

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
     - between the edge rows, 10 um clear of their keep-outs
     - met3
   * - ``h*`` (AHB-Lite, ``hclk``, ``hresetn``)
     - north
     - the north opening, 10 um clear of the macros
     - met2
   * - ``clk_core``, ``rst_n``
     - south
     - the middle of the south opening, 4.6 um apart
     - met2
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the south opening, 10 um clear of the macros
     - met2

``flow/pins.tcl`` finds the openings as the widest gap in each edge row and the
west stretch from the macro rows, so it needs no coordinates. The floorplan
stage places the pins once, and placement places them again after a first
global placement, within the same stretches, against the cells that read them.
A port that matches no interface stops the script.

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

The grid is sized for static IR drop within 3% on each rail (54 mV at
1.8 V). The macros draw 54 mW as estimates (4 mW for each of twelve 256x32,
3 mW for each of two 512x32), and the logic drew 45 mW at an input activity
of 0.2 in the first placement, about 55 mA in all. Over 1.26 mm2 of rows the
logic current is 0.02 uA/um2, so a met1 rail (0.26 ohm/um) fed from both ends
55.2 um apart drops 5 uV, and a met4 strap (0.029 ohm/um) fed by met5 straps
68 um apart drops 18 uV. A macro's 2.2 mA spreads over its via arrays at
0.2 mA each. The grid therefore meets the limit with a wide margin, and its
pitches are set by routing room and current density rather than by drop.
Static analysis of the first placement, fed at the met5 pins, gave:

.. list-table:: Static IR drop of the first placement (estimate)
   :header-rows: 1

   * - Net
     - Worst drop
     - Place
   * - ``VPWR``
     - 9.8 mV (0.54%)
     - clock generator, bottom rows of the south opening
   * - ``VGND``
     - 9.4 mV (0.52%)
     - clock generator, bottom rows of the south opening

These figures rest on the estimated macro power and on a uniform activity.
The workload's activity replaces them at sign-off, and the chip's own grid
above the met5 pins takes its share of the drop on top.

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

.. list-table:: Chains of the first netlist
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

``flow/place.tcl`` repairs tie fan-out, places once to set the pins, then runs
timing-driven and routability-driven global placement against the functional
constraints at the slow corner, stitches the chains, buffers the ports,
repairs slew, capacitance and fan-out, and legalizes. Tie cells keep one free
site on each side, because a tie abutting some cells breaks the poly rule
npc.2. Its flow settings are in ``flow/settings.tcl``.

Each cell is padded by one site during global placement at a target density of
0.66. Without the padding the queues' compare logic packed so densely that a
trial global route on met1 to met4 overflowed by 1,666 tracks. Trials on the
first netlist, before the chains were stitched, gave:

.. list-table:: Placement settings tried (clock nets not yet built)
   :header-rows: 1

   * - Padding (sites)
     - Density
     - Overflow (tracks)
     - Die above capacity
     - Worst setup slack (ns)
   * - 0
     - 0.60
     - 1,666
     - 9.1%
     - -2.001
   * - 1
     - 0.55
     - 2,859
     - 3.6%
     - -2.104
   * - 1
     - 0.60
     - 265
     - 1.5%
     - -1.539
   * - 1
     - 0.63
     - 264
     - 2.5%
     - -1.409
   * - 1
     - 0.66
     - 193
     - 1.7%
     - -1.418
   * - 1
     - 0.68
     - 681
     - 1.9%
     - -1.091
   * - 1
     - 0.70
     - 1,319
     - 4.2%
     - -0.647
   * - 2
     - 0.60
     - 353
     - 1.3%
     - -1.309

.. list-table:: First placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization of the rows (cells, taps, scan twins, buffers)
     - 54.8%
   * - West zone, south band, south east end
     - 60.4%, 55.3%, 53.4%
   * - North band, north east end
     - 52.1%, 56.6%
   * - South opening, north opening
     - 45.9%, 49.6%
   * - Worst setup slack ``clk_core``, ``clk_bank``, ``clk_stat``, ``hclk``
     - -1.491, 3.578, 2.635, 6.879 ns
   * - Total negative setup slack
     - -447.9 ns
   * - Worst removal slack (``hresetn``)
     - -0.313 ns
   * - Trial global route
     - 285 tracks over capacity on 277 edges, 3.5% of the die above 100%

The ``clk_core`` misses are in the queues' one-cycle match and merge, which
already missed by 3.1 ns in synthesis. The trial route still carries the four
unbuilt clock nets (up to 3,976 pins each), which cross a tenth of the
congested edges. The placer put most of the statistics unit in the west
zone beside statistics macro 0, and the queues in the middle of both bands.

Routing and ECO
---------------

``flow/route.tcl`` routes globally on met1 to met4 with a 20% layer
adjustment, repairs antennas, slew, load, setup and hold (0.15 ns margin at
the fast corner) on the global routes, routes in detail, and then runs
OpenROAD's antenna check on the routed layout, giving each listed pin two
diodes and routing again, for at most two rounds.

``flow/eco.tcl`` is the post-route ECO stage. It extracts the routed layout
at the slow and fast corners with the kit's rules, as the final stage does,
and times both modes. With no setup, hold, slew or capacitance violation it
writes the layout on unchanged. Otherwise it repairs slew and load where a
limit is broken, setup by sizing and pin swaps, and hold with delay cells,
legalizes only the new and resized cells, routes their nets again, repeats
the antenna rounds and extracts again. A round that lowers the worst setup or
hold slack is not kept, because on full rows a new buffer can land far from
its net. ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` force a round. With a
hold margin of 0.2 ns on the layout of ``5cb57cd`` it added 1,325 hold
buffers, routed 2,593 nets again with no router violation and took under two
minutes. On the closing layout of ``30dcba0`` it found nothing to change::

   eco: no setup, hold, slew or capacitance violation, nothing to change

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a DEF of the power grid stage or later,
the flow settings and the LEF views, prints each check and exits non-zero on
any miss or on an input that it cannot read. ``make check`` runs it on the
placed DEF.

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
     - before placement, cells at synthesis over all rows (pin strips
       included) 56% to 57.5%; after placement, no region above 65%
   * - divider loads
     - the divider flops drive only their own next state and the data inputs
       of the two bypass muxes
   * - scan chains
     - after placement, eight chains run from ``scan_in`` to ``scan_out``,
       chain 7 on ``hclk`` and the others on trees rooted at ``clk_core``, with
       a lockup latch wherever the tree changes, none ending on a synchronizer,
       and every scan flop in exactly one chain

A miss of the outline or the starting utilization that ``signoff/pending``
lists under ``floorplan_outline`` or ``floorplan_utilization`` is printed as
OPEN and does not fail the check. Before those rows were listed, the check
failed on the power grid DEF of commit ``5cb57cd``::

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
