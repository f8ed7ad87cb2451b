Benguela-SGA integration notes
==============================

``benguela_sga`` is one flat hard block in sky130hd with its own clock trees,
power grid and SRAM macros. It is placed in the chip as a macro from its
abstract LEF, timed from its Liberty views or from its netlist and SPEF, and
merged into the chip's GDS. The ports and registers are in *Benguela-SGA
interface*, the behaviour in *Benguela-SGA specification*.

Figures in these notes come from the clean-checkout ``make signoff`` of
release 2.2 (run record r20), apart from those of Revision 1, which come
from release 1.4 (run record r15). Every timing figure, view and parasitics
file of the hand-off comes from the final layout extracted as sign-off
extracts it (``make parasitics``: OpenROAD with the platform LEFs and the
kit's OpenRCX rules of each corner).
The tables that a script writes are included from ``doc/handoff/``, and
``make handoff-doc`` writes them again from the current build.

Clocks
------

``clk_core`` (100 MHz) comes from the chip clock unit and enters on the south
edge, in the gap of the south macro row nearest the middle (x = 1619 um). The block divides it by 2 and by 4 for its bank and
statistics clocks, and all three trees are built inside the block from the
``clk_core`` pin, so the chip delivers one clock there. ``hclk`` (40 MHz) is
asynchronous to ``clk_core`` and enters on the north edge. Every crossing
between it and the statistics clock is a request and acknowledge handshake
through two-flop synchronizers inside the block, so the chip sees no path
between the two clocks at the ports.

The arrivals below count from the block's clock pin, midway between early and
late arrival, with the SRAM clock pins included. The shift rows have the bank
and statistics trees on ``clk_core`` through the bypass delay cells.

.. include:: handoff/clocks.rst

The place-and-route tool's own extraction reads the same layout with about
6% less resistance on the clock nets at the same capacitance, so its clock
arrivals come earlier. Its figures serve only the flow's own stages, and
the table below sets them beside the hand-off's, tree by tree, as the clock
reports of ``make clock-correlation`` give them.

.. include:: handoff/clock_correlation.rst

The port budgets count from the mean clock arrival at the block's registers
(second table), not from the clock pin. The chip must therefore do the
following:

- Balance the launching registers of the descriptor front end, and the
  registers that capture ``desc*_ready``, to the block's mean ``clk_core``
  arrival (3.44 ns at ss_100C_1v60, 1.28 ns at ff_n40C_1v95), as seen from the
  common point of the chip tree. Every ns of difference is taken from the
  6.5 ns descriptor budget or from the hold margin.
- Balance the AHB-Lite fabric's registers to the mean ``hclk`` arrival (0.97 ns
  at ss_100C_1v60) in the same way.
- Drive ``clk_core`` and ``hclk`` with a 50% duty cycle and a transition no
  slower than a ``sky130_fd_sc_hd__buf_4`` gives at the pin (0.13 ns on
  ``clk_core`` and 0.11 ns on ``hclk`` at ss_100C_1v60), which is how the
  block was timed.

The Liberty views carry the clock insertion as clock tree path arcs. The
latest is the tree's latest sink (3.85 ns at ss_100C_1v60), but the earliest
is near zero, because the statistics divider flop is clocked at the pin. A chip
tree builder that balances to those arcs would take the divider flop as the
block's earliest sink, so the chip balances to the mean arrival above.

Ports
-----

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``desc*_valid``, ``desc*_data``
     - ``clk_core``
     - 6.5 ns input delay, at least 0.8 ns
   * - ``desc*_ready``
     - ``clk_core``
     - 6.5 ns output delay
   * - AHB-Lite inputs and outputs, ``hresetn`` included
     - ``hclk``
     - 11 ns input and output delay
   * - ``scan_*``, ``test_mode``
     - ``clk_core``, or ``hclk`` for chain 7
     - 40% of the period

Inputs are timed with a ``sky130_fd_sc_hd__buf_4`` driver and outputs with a
10 fF load. Descriptor inputs, ready and every AHB-Lite output are registered
at the pins. The descriptor bits and address bits that the block does not
read have no timing path.

Pins
----

Every signal pin lies on the outline on met2 or met3. Positions count along
the edge from the south-west corner, in x on the north and south edges and in
y on the west and east edges, and give the centre of the pin shape. The table
is generated from the abstract LEF by ``scripts/lef_pins.py``.

.. include:: handoff/pins.rst

Physical
--------

The block is a rectangle with the outline above. Its core starts 10.12 um
inside the west and east edges and 10.88 um inside the south and north edges,
and this margin holds no cells.

The abstract LEF obstructs every layer from the wells to met5 over the whole
outline, so the chip routes nothing across the block. met5 is the kit's top
layer, so the chip also has no layer above it. The chip must keep its own
cells and macros 10 um away from the outline on every side. That is the halo
that the block keeps around its own SRAMs, and it leaves each pin a free
approach on met2 and met3.

The supply pins are the block's met5 straps, ``VPWR`` and ``VGND`` in
alternation. The met4 straps and the met1 rails below them are inside the
block and are not pins. The straps end at the core edge, not at the outline,
and the chip's ring must meet them at their west and east ends. The ring's
met5 stubs must therefore reach 10.12 um into the outline, over the
abstract's met5 obstruction, onto each strap end. They are special wiring
that the router does not check against that obstruction, so the chip's DRC on
the merged GDS is the check. The lowest ``VPWR`` strap, near the south edge,
reaches only the west edge and ends 36 um short of the east one. It can be
joined at the west end, and the block's IR check feeds it there alone.

.. list-table:: Supply estimate, func workload at tt_025C_1v80
   :header-rows: 1

   * - Quantity
     - Value
   * - Power (sign-off ``power``, run record r16)
     - 93.3 mW
   * - Current per rail at 1.80 V
     - 52 mA
   * - Feed points (strap ends on the core edge)
     - 49 on ``VPWR``, 50 on ``VGND``, about 1.1 mA each
   * - Static IR drop inside the block, fed at the strap ends
     - 0.36% (``VPWR``), 0.32% (``VGND``)
   * - Drop left for the chip up to the strap ends, of the 3% limit
     - 2.64% (``VPWR``), 2.68% (``VGND``)

The power rests on the SRAMs' typical-only views and on the macro budget of
4 mW for each 256x32 and 3 mW for each 512x32, so it is an estimate.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - asynchronous
     - any time, synchronized inside the block
     - 4 ``clk_core`` cycles (40 ns at 100 MHz, 36 ns at 111.1 MHz)
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, as AHB-Lite requires, timed against an
       11 ns input delay
     - 10 ``hclk`` cycles (250 ns)

Either reset may be applied alone, at any time. After ``rst_n`` rises the
block clears its memories for about 20.6 us at 100 MHz and 18.5 us at
111.1 MHz, with ``desc*_ready`` low and every AHB-Lite access answered with
ERROR until the sweep ends (*Benguela-SGA specification*, Reset timing). After
``hresetn`` rises the slave takes a transfer in the first ``hclk`` cycle. A
``hresetn`` shorter than its minimum can complete the next access with stale
data, so the chip's reset logic must hold it for the full 10 cycles.

Test
----

``test_mode`` and ``scan_en`` must both be held low in functional use.
``scan_en`` is also the test enable of every clock gate in the block (the
queue and histogram gates and the SRAM port gates), so scan shift clocks every
register and every SRAM port, and the SRAMs see whatever their enables carry
while the chains shift.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - Clocks
   * - func
     - 0
     - 0
     - as above
     - ``clk_core`` 10 ns, ``hclk`` 25 ns
   * - shift
     - 1
     - 1
     - held high
     - ``clk_core`` and ``hclk`` at 40 ns

``test_mode`` high bypasses the dividers and the reset synchronizers, so that
every register runs on ``clk_core`` or ``hclk`` and every core reset comes
from the ``rst_n`` pin. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, and every one of the 9,188 scan flops is on exactly one of
them.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Tree
     - Shift clock
     - Flops
   * - 0, 1
     - bank
     - ``clk_core``
     - 1,447, 1,448
   * - 2, 3
     - statistics
     - ``clk_core``
     - 1,128 each
   * - 4, 5, 6
     - core
     - ``clk_core``
     - 1,325 each
   * - 7
     - ``hclk``
     - ``hclk``
     - 62

Capture (``test_mode`` high, ``scan_en`` low) is not a timed mode of the
block. Its paths are the functional ones with every tree on ``clk_core``, so
they meet a 40 ns capture clock, but their hold was checked only with the
divided trees in func, not through the bypass delay cells. The chip's ATPG
must capture at 40 ns or slower, and its own timing of capture is the only
hold check there.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
     - At the chip
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - 0 in func, 1 in shift
     - repeat, on the chip's own drivers of the two pins
   * - ``set_max_delay 10 -ignore_clock_latency -from rst_n``, no hold
     - func
     - ``rst_n`` is asynchronous and reaches only the reset synchronizers.
       The bound is a quarter of its shortest pulse
     - repeat on the chip's reset path. The views model it as a setup check
       to ``clk_core``, which the chip replaces by its own bound
   * - ``set_max_delay 40 -ignore_clock_latency -from rst_n``, no hold
     - shift
     - ``rst_n`` reaches every register through the bypass, is held high
       while the chains shift and is bounded to one shift period
     - repeat in the chip's shift mode
   * - ``set_max_delay 25 -ignore_clock_latency`` between ``hclk`` and
       ``clk_stat``, both ways, no hold
     - func
     - the handshake crossing, whose words stay stable while the request is
       up (*Benguela-SGA timing constraints*, Exceptions)
     - repeat with the instance prefix when timing the block flat. The views
       hold no such path
   * - the same between ``hclk`` and ``clk_core``
     - shift
     - the same crossing, with the statistics side on ``clk_core``
     - as above

When the chip times the block flat from its netlist and SPEF, it must also
define ``clk_bank`` and ``clk_stat`` as in the standalone SDC, on the outputs
of ``u_clock_gen.u_bank_mux.u_mux2`` and ``u_clock_gen.u_stat_mux.u_mux2``
under the block's instance, and keep the 10% derate on the SRAM cells, which
have typical views only. No exception cuts a path among ``clk_core``,
``clk_bank`` and ``clk_stat``.

Liberty views
-------------

Each corner's view is written in a session of its own from the functional
SDC without its driving cells. The views' checks at the inputs include the
block's on-chip variation derates, but their clock-to-output arcs do not, so
the chip must apply its own cell-delay derates (5% early and late, as the
block) to the block instance as to its own cells.

``make view-check`` times each view as one cell in a wrapper against the
routed netlist with that corner's SPEF, under the same standalone func SDC.
It compares the slack of every port that has a path, setup and hold, and
fails when a port differs by more than 0.025 ns, when the two sides time
different ports, or when a file cannot be read. The tolerance is half the
0.05 ns hold uncertainty that every check of the block keeps, so a view
within it leaves the chip at least half of that margin. The sign-off column
times the layout under the sign-off SDC with its reference pins. The
standalone SDC gives the same input slacks and up to 0.19 ns less at the
outputs, because its numbers take no credit for the clock path that the
launching register shares with the reference register.

.. include:: handoff/view_check.rst

The check was seen to fail with the ff_n40C_1v95 view checked as
ss_100C_1v60 (``make view-check
VIEW_CHECK_LIB_ss_100C_1v60=build/benguela_sga/views/benguela_sga_ff_n40C_1v95.lib``).
Ten of the ten ss rows were outside the tolerance, from -1.17 ns at the
descriptor inputs to +4.71 ns at the AHB-Lite inputs, and the target stopped
with ``view check: FAIL``. A view file that does not exist stops it at the
read.

Metal-only fixes
----------------

The layout of release 2.2 is the base for fixes after tape-out that change
metal only. 81 groups of spare cells stand among the logic, so that every
standard cell has a complete group within 100 um (*Benguela-SGA floorplan*,
Spare cells, gives the mix and the rule). ``benguela_sga.spares.csv`` in the
hand-off folder lists every spare cell with its group, position, orientation
and region, and ``benguela_sga.spares.txt`` gives the counts by region.

A fix changes the signal wiring alone: ``mcon``, met1, ``via``, met2,
``via2``, met3, ``via3`` and the signal shapes of met4. The cells, the fill,
li1 and every layer below it, the power straps on met4 and met5 and ``via4``
stay as they are. Spare pins lie on li1, like every cell pin, and are reached
through ``mcon``. Every input of a group is tied to its tie cell's ``LO``
(net ``spare_gNNN_tie_lo``) and every output is open, so a fix cuts the
inputs it needs from that net and routes them. The tie's ``HI`` is free.

The base's own wiring keeps clear of met1 and met2 over the spare cells. The
route stage routes the tie nets first, alone, on met1 and met2, holds them
while a routing blockage on met1 and met2 covers each row of every group
(with openings around the tie wiring and the pins of other cells in the row),
routes the rest of the base, and then lifts the blockage and gives the ties
back their wiring as ordinary routed nets. The tie stubs that a fix cuts are
routed again with the fix. In release 1.3, 74 of the 81 groups had other
nets' met1 over a spare pin, and a trial fix at the fullest group could not
reach the group's pins. ``make spare-access`` reports, for every group, the
share of its pin area under other nets' met1 and met2 and the global route
usage beside it. The ECO stage of the base, which runs after the blockage is
lifted, can still put wiring over some spare pins: on release 2.2 it routed
about 3,000 nets again in its rounds, which left other nets' met1 over a
spare pin in 22 of the 81 groups (at most 7.2% of a group's pin area, at
g025), against 25 on release 2.1 and 16 on release 2.0.

``make trial`` measures what a fix finds at three groups of the base, picked
by global route usage and by the metal over their pins, in different queue
areas. Each trial wires every input of one cell of each kind in its group to
nearby nets of the base, chains the outputs into a spare flop on the nearest
ungated core leaf, routes those nets with every other net held, and must end
with no router violation and pass the ``[frozen]`` check of
``signoff/benguela_sga_trial.toml`` against the base. A trial is never
released. On release 2.2 the trial at g025, the group with the most metal
over its pins, routed with no violation on its nets, the trial at g029 left 5
router violations and the one at g055, in gcells at 125%, 63, and all three
passed the frozen check (run record r20). On release 2.1 the trial at g037
routed with no violation, the trial at g029 left 29 router violations, and
at g056, in gcells at 127%, the router found no access point to a spare's
output pin, which other nets' met1 partly covers (run record r17). On release 2.0 the trials at g056 and g028
had reached every spare pin but left 52 and 48 router violations between the
branches added to the tapped base nets and the clock leaf (run record r16). A fix in such a gcell
takes its signals from nets with room near the group, or from a group a
little farther away.

A spare flop (``dfrtp_1``) has its ``CLK``, ``D`` and ``RESET_B`` on the tie.
Its clock is taken from the output net of the nearest leaf cell of its own
clock tree that stands behind no clock gate, and its reset from the reset net
of the nearest register of its domain. ``make handoff`` writes
``benguela_sga.spare_clocks.rpt`` (``scripts/spare_clocks.tcl``), which finds
for every spare flop within 100 um of a tree's registers the nearest such
leaf and reports that leaf's arrivals against the tree's and against the
insertion limit. It fails where such a leaf lies outside them.

.. list-table:: Clock and reset of a spare flop, func, release 2.2 (``benguela_sga.spare_clocks.rpt``)
   :header-rows: 1

   * - Tree
     - Spare flops in reach
     - Tree arrivals at ss (ns)
     - Nearest leaves at ss (ns)
     - Farthest wire to a register on the leaf
     - Farthest reset pin of the domain
   * - core
     - 76
     - 3.373 to 3.599
     - 3.380 to 3.599
     - 300 um
     - 89 um
   * - bank
     - 43
     - 3.375 to 3.692
     - 3.378 to 3.682
     - 98 um
     - 99 um
   * - statistics
     - 42
     - 3.504 to 3.725
     - 3.504 to 3.725
     - 430 um
     - 88 um

A flop on such a leaf arrives with that leaf's registers, so it adds no
skew to its tree and stays within the 4.0 ns insertion limit. The wire to it
adds load to the leaf. The longest, about 430 um in the statistics unit,
whose registers near the west zone hang behind the histogram gates, adds
about 85 fF, which at ss moves a ``clkinv_16`` leaf by about 0.05 ns (its
Liberty table), so that leaf would reach about 3.78 ns. The latest leaves
within reach of a spare end at 3.725 ns, and the latest clock pin of the
block at 3.852 ns, 0.148 ns under the limit, against the 40 ps that release
1.4's flag added to its leaf. Each fix's arrival is measured again. A fix in logic
behind a clock gate can take a leaf of that gate instead, where the gate's
enable holds the new register too. Each domain's reset comes from its
synchronizer (``u_reset_core``, ``u_reset_bank``, ``u_reset_stat``) through
the test-mode mux and a buffer tree, and the AHB-Lite slave's flops take
``hresetn`` directly. A flop without reset takes the tie's ``HI`` on
``RESET_B``.

After a fix the layout is timed again in both modes at both corners with
extracted parasitics, and the clock report, the spare clock report, DRC,
LVS, antenna and equivalence with the changed RTL run again. A fix is a
metal revision (``REV=revN``): its RTL and bench changes are patches in
``eco/revN``, which ``make rev-src`` applies to a copy of the sources, and
``eco/revN/patch.py`` holds its signals and gates. Its sign-off configuration
has the same limits and a ``[frozen]`` table that names the rebuilt base:

.. code-block:: toml

   [frozen]
   start = "build/benguela_sga/final/benguela_sga.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
   layers = ["met5", "via4"]

``base_layers`` holds every cell, fill included, in its place, which is what
makes the change metal-only. The base rebuilds exactly from its commit, and
``make base-check`` compares the SHA-256 of the rebuilt final DEF and routed
netlist with the release's (``eco/revN/base.sha256``).

Revision 1
----------

Release 1.4 was metal revision 1 of release 1.3. It added the ``SATURATED``
flag and the ``REVISION`` field to ``STATUS`` (*Benguela-SGA interface*,
Registers) with spare cells and signal wiring alone, and release 2.0 has
that change in its sources. Release 1.4 rebuilds from its commit
(``ad55f8a``), where ``make signoff`` rebuilds release 1.3's base, checks it
byte for byte and builds the revision. The stages below are those of any
metal revision, run with ``REV=revN`` on the base that ``eco/revN``
names.

.. list-table:: Stages of the revision (make targets)
   :header-rows: 1

   * - Target
     - Work
     - Result
   * - ``base-check``
     - the base's final DEF and routed netlist against the released SHA-256
     - the start of the fix
   * - ``rev-src``
     - the sources copied, the patches of ``eco/revN`` applied
     - ``build/benguela_sga/revN/src``
   * - ``rev-map``
     - synthesis of the new RTL; ``scripts/eco_map.py`` lists the registers
       that the change adds or changes against the base's synthesized
       netlist, finds each signal of the patch in the routed base netlist
       by its function over 65,536 random patterns, gives each gate the
       nearest free spare, adds spare buffers where a wire runs far, and
       checks the patched next states against the new netlist
     - ``map/plan.json`` and ``map/map.rpt``
   * - ``rev-edit``
     - the base database rewired by the plan (``flow/eco_edit.tcl``); the
       new register's clock and reset found by tracing the trees
     - ``edit/edit.rpt``, the nets to route
   * - ``rev-route``
     - every other net held as special wiring in a scratch session, the
       changed nets routed on met1 to met4, and their wiring spliced into
       the rewired layout (``scripts/eco_hold.py``, ``flow/eco_route.tcl``)
     - ``route/benguela_sga.def``
   * - ``rev-final``
     - router, antenna and wiring checks on the spliced wiring, the
       netlist, the SDC and the parasitics of each corner
     - ``final/``, the released layout
   * - ``masks``
     - the two layouts compared by layer, as wiring and as drawn GDS
       (``scripts/mask_diff.py``)
     - ``masks.rpt``

A net that only gains a pin keeps its wiring and the router adds the branch.
A net that loses a pin is routed again in full.

.. include:: handoff/revision_1.rst

The record above was written from release 1.4's build. To repeat a
revision: ``make REV=revN base-check rev-final gds masks`` at four threads,
then ``signoff run`` with the revision's configuration.

Not checked in the block
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - In the block
     - The chip must
   * - Inside of the SRAM macros
     - black boxes in DRC and LVS
     - run DRC and LVS on the merged GDS with the SRAM layouts, under the
       kit's rules for them
   * - SRAM timing and power
     - typical-only views, derated 10% either way, so figures through them
       are estimates
     - keep the derate, or use characterized views where it has them
   * - Metal density
     - not checked
     - fill and check density over the whole chip
   * - Capture mode
     - not timed
     - capture at 40 ns or slower, and time it in its own flow
   * - Standalone shift SDC
     - read once alone, port slacks within 0.07 ns of sign-off's at
       ss_100C_1v60, not compared with a view
     - time shift from the netlist and SPEF

Hand-off files
--------------

``make handoff`` rebuilds whatever is out of date and gathers the files into
``build/benguela_sga/handoff/``, with ``SHA256SUMS`` beside them. It also runs
the clock report and ``make view-check``, and fails when either fails.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``benguela_sga.def``, ``benguela_sga.odb``
     - routed database of the final stage. The ``.odb`` is read only by the
       flow's own place-and-route tool (``tools/README.rst``), and other
       tools read the DEF
     - ``make final``
   * - ``benguela_sga.gds``
     - layout with the cell and SRAM layouts merged
     - ``make gds``
   * - ``benguela_sga.lef``
     - abstract with signal pins, met5 supply pins and obstructions on every
       layer
     - ``make views``
   * - ``benguela_sga_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - Liberty view at each corner
     - ``make views``
   * - ``benguela_sga.v``, ``benguela_sga.supply.v``
     - routed netlist, and the same with ``VPWR`` and ``VGND`` on every cell
       for the chip's LVS, both without fill cells
     - ``flow/handoff_netlist.tcl`` through ``make handoff``
   * - ``benguela_sga.CORNER.spef``
     - parasitics at each corner, extracted with the kit's rules
     - ``make final``
   * - ``benguela_sga.MODE.CORNER.sdc``
     - standalone SDC of func and shift at each corner, port budgets as
       numbers, with their reference in the opening comment
     - ``flow/handoff_sdc.tcl`` through ``make handoff``
   * - ``benguela_sga.clocks.rpt``
     - clock report, insertion, skew and crossing skew, func at three corners
       and shift at ss and ff
     - ``make clock-report`` and the typical report
   * - ``benguela_sga.spares.csv``, ``benguela_sga.spares.txt``
     - every spare cell with its group, position and region, and the counts
       by region with the check of the 100 um rule
     - ``scripts/spare_table.py`` through ``make handoff``
   * - ``benguela_sga.spare_clocks.rpt``
     - nearest ungated clock leaf and reset pin of each spare flop, func at
       ss and ff
     - ``scripts/spare_clocks.tcl`` through ``make handoff``

The design is one flat level with no hardened partition inside it, so flat
timing across a hierarchy does not apply to the block itself. The chip's own
flat timing reads the block's netlist and SPEF, or its Liberty views.
