Runs
====

One row per run that decided something. Slack is the worst setup slack at
ss_100C_1v60 on ``clk_core`` unless the row says otherwise, hold is at
ff_n40C_1v95, and a sign-off row gives sign-off's worst over both modes and
all corners. Overflow is the global route's, in tracks over the capacity that
the 20% layer adjustment leaves. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - first synthesis
     - ``0dc782c``
     - synthesis
     - -2.96
     - -3,113
     - 
     - 
     - 
     - 0.519
     - r01_first_synthesis
   * - first placement
     - ``3bdfdf7``
     - placement
     - -1.49
     - -448
     - 
     - 285 (trial route)
     - 
     - 0.69
     - r02_placement_margin
   * - margin 1.5 ns
     - ``c7573bc``
     - placement
     - -0.94
     - -90
     - 
     - 
     - 
     - 0.68
     - r02_placement_margin
   * - margin 3.0 ns
     - ``c7573bc``
     - placement
     - -1.35
     - -273
     - 
     - 
     - 
     - 0.69
     - r02_placement_margin
   * - setup repair at placement
     - ``5ffa8d6``
     - placement
     - +1.04
     - 0
     - 
     - 
     - 
     - 0.68
     - r02_placement_margin
   * - clock trees and routing, first sign-off
     - ``093f031``
     - sign-off, all checks
     - +0.536
     - 0
     - -0.004 (shift)
     - 1,575 tracks
     - 1 (npc.2)
     - 0.688
     - r03_first_signoff
   * - make signoff, clean checkout
     - ``083bd41``
     - sign-off, all checks
     - +0.335
     - 0
     - +0.101
     - 2,949 tracks
     - 1 (npc.2)
     - 0.717
     - r03_first_signoff
   * - make signoff, clean checkout
     - ``5cb57cd``
     - sign-off, all checks, SIGNOFF PASS
     - +0.292
     - 0
     - +0.064
     - 2,377 tracks
     - 0
     - 0.706
     - r04_signoff
