r03: clock trees, routing and the first sign-off runs
======================================================

The placed layout of r02 was taken through the project's clock trees,
routing, the final stage and the GDS, and then through the whole sign-off
command in both modes at all three corners.

First run
---------

Layout of commit ``093f031``, sign-off 1.6d, all checks, run in a clean clone
of that commit (so the lock check had no lock to compare and reads N/A). The
run took 24 minutes on 8 cores.

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail unread_input: 100 unread inputs not listed under [[allow]] ...
           fail listed: 2 [[allow]] names that match no finding: unread_input desc0_data[63:28] ...
   FAIL  crossings    1 of 3 items passed
           fail unlisted/func: 33760 crossings with no [[crossing]] entry ...
   FAIL  antenna      0 of 1 items passed
           fail nets: 18 nets break an antenna rule: _048498_ on met4 at g_bank[3].u_engine.result1[78]$_DFF_P_/D (ratio 4584.60, at most 3486.68) ...
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_1kbyte_1rw1r_32x256_8, ...
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 227 pins over; worst rebuffer358/A 3.54 ns (at most 1) ...
   FAIL  slack        47 of 48 items passed
           fail hold/shift/ff_n40C_1v95: -0.004439 ns (at least 0), desc1_data[7] to u_ingress.lane_data[35]$_DFF_PP0_/D
   FAIL  clocks       19 of 22 items passed
           fail port_skew/shift/ss_100C_1v60/clk_core: 3.4331 ns (at most 1.2), u_clock_gen.bank_q$_DFF_PP0_/CLK at 0.07984, mean 3.513
   FAIL  gatesim      14 of 24 items passed
           fail synth/test=throughput_2lane: ... read of 0x0000 returned 0x00403633, expected 0x00303632
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (2199.64, 1168.11) in benguela_sga

Every other check passed, among them equivalence with the RTL, LVS, routing,
IR drop, power, mutants, coverage and the testbench.

Causes and fixes
----------------

Structure and crossings failed on the configuration. A bit range such as
``desc0_data[63:28]`` is not a name that sign-off matches, so the unread bits
(the descriptors' reserved fields, ``htrans[0]`` and the ``hwdata`` bits above
CONFIG's five) are now named bit by bit, each group with its reason. The
crossings between ``hclk`` and the core clocks are now listed by scheme: the
reset, the two handshake synchronizers and the statistics-ready level, and the
held address, command and data words as qualified by those synchronizers.

Antenna. Sign-off read the kit's SRAM LEFs, which have no antenna gate area,
and so judged the wires into SRAM pins against the flops on the same nets. It
now reads the floorplan stage's LEF copies, with which the check found 29 nets,
22 of them tie-driven ``wmask0`` and ``web0`` pins at up to 11,387 against
2,774. The edge rows' write ports face the core edge, where no rows were, so
those wires ran the length of the macro on met4. The floorplan now has rows in
the strips along the core edge, for pin cells only (doc/floorplan.rst,
Regions), which left 5 nets, each within 3% of its limit. The router's own
check counts a diode's area as gate area and passes all of them, so the route
stage now runs OpenROAD's check on its layout and puts two diodes beside each
pin that it lists, and routes those nets again.

Electrical. The 227 pins were the ``scan_en`` tree, which both SDC files hold
by case analysis, so repair saw a constant and left inverters of one unit
driving up to 0.3 pF. The flow now leaves ``scan_en`` free in shift mode. The
SRAM address pins of bank 0 read 1.19 ns in sign-off against 1.08 ns in the
flow's extraction, so repair keeps 15% of slew and capacitance in hand.

Slack. Hold in shift at ff read 50 ps tighter in sign-off than in the flow,
so hold repair after global routing aims 0.15 ns over instead of 0.1 ns.

Clocks. In shift mode ``rst_n`` had an input delay, which made the divider
flops at the clock root port registers of ``clk_core``. It is now
asynchronous as in func (doc/constraints.rst, Exceptions).

Gate-level simulation. The testbench changed the descriptor lanes at the
``clk_core`` edge, and in the netlist runs the registers clock 0.1 ns after
the pin, so they took the next cycle's descriptor. The bench now drives every
input 1.0 ns after its edge, inside the port budgets. The design was not
changed.

DRC. One npc.2 spacing fault between an ``and2_0`` and a ``buf_1`` abutting in
the north band.

Second run
----------

Layout of commit ``083bd41``, built by ``make signoff`` in a clean checkout
(the final DEF equals the one of the working build, byte for byte), with
sign-off on 8 cores. 28 checks passed, among them every one that failed
before, and the flow checks, the scan shift and the four-state simulations
passed after it.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (299.38, 520.75) in benguela_sga
   SIGNOFF FAIL benguela_sga (not signed off): 28 passed; failed: drc

The fault was again an ``and2_0`` (orientation S) abutting a ``buf_1`` (FS) at
its right edge, in the south band. Placement now keeps a free site on each
side of the 96 ``and2_0`` cells, as it does for the tie cells, at every
legalization (``PADDED_MASTERS`` in ``flow/settings.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``093f031``
     - ``083bd41``
   * - Setup, worst over modes and corners (ns)
     - +0.536
     - +0.335
   * - Hold, worst (ns)
     - -0.004 (shift, ff)
     - +0.101
   * - Cells at synthesis
     - 57,012
     - 57,012
   * - Cell area (um2)
     - 687,992
     - 716,870
   * - Wire length (um)
     - 4,391,570
     - 4,474,700
   * - Power (mW)
     - 152.7
     - 155.5
   * - IR drop, worst rail
     - passed
     - 0.56%
   * - Router violations, LVS
     - 0, clean
     - 0, clean
   * - DRC (npc.2)
     - 1
     - 1
