Benguela-SGA release 1.0
========================

Release 1.0 is the layout of commit ``30dcba0``, built by ``make signoff``
from a clean checkout (run record ``runs/r06_release.rst``). Its figures are
those of that run. The block is not signed off: the die misses the outline
goal of the specification's limits, and the release run of the sign-off
command fails on the items that stay open.

Contents
--------

The repository holds the RTL and its testbench, the reference model and the
protocol models, the constraints of both modes, the synthesis, floorplan,
power grid, scan, placement, clock tree, routing, ECO and final scripts, the
sign-off configuration, the documents and the run records. ``make handoff``
rebuilds from them the files that chip integration takes, listed with their
make targets in the integration notes (*Benguela-SGA integration notes*,
Hand-off files):

- the routed database (ODB and DEF) of the final stage, after the ECO stage;
- the GDS with the SRAM layouts merged, and the abstract LEF;
- Liberty views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, checked
  against the routed netlist and its parasitics by ``make view-check``;
- the routed netlist, plain and with supply pins;
- SPEF at the three corners;
- standalone SDC of both modes at each corner;
- the clock and skew report.

None of these files is committed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, clean checkout of ``30dcba0``
     - SIGNOFF OPEN: 28 passed, open: goals (the outline), then the flow
       checks, the scan shift and four-state simulations passed
   * - ``signoff run signoff/benguela_sga.toml --release``
     - SIGNOFF FAIL: 29 passed, failed: goals (die 4,896,318 um2 against at
       most 4,580,000 um2); the figures were within the record's 2% of
       ``runs/signoff.csv``

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Outline goal (``benguela_sga:goals:die_area_um2``, ``floorplan_outline``)
     - die 4,896,318 um2 against at most 4,580,000 um2
     - The three macro rows with their openings set the core at 2779 um wide.
       Three floorplans at the goal missed: the best routed with no violation
       but ended 0.015 ns short of setup with a 4.067 ns clock tree
       (``runs/r05_outline_trials.rst``).
   * - Starting utilization (``floorplan_utilization``)
     - 36.8% against 56%
     - Same cause.
   * - Global route overflow (``global_route_overflow``)
     - 2,377 tracks over the 20%-adjusted capacity, none short of physical
       tracks; detailed routing clean
     - Macro pins facing each other across the bands and the middle row's
       channels.
   * - Surviving control mutants 107 and 109
     - 18 of 20 control mutants caught (limit 14)
     - Both corrupt only the count of an empty queue entry; their proofs of
       invisibility did not finish (``make mutant-proofs`` fails).
   * - SRAM views
     - typical only
     - Paths through the SRAMs and their power are estimates, derated 10%.
