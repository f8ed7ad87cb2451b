r04: sign-off of 5cb57cd
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``5cb57cd`` (beside the lock folder, so the lock was compared), with
``signoff run -j 10``. It rebuilt every stage from the RTL to the GDS, the
views and the clock report (the final DEF equals that of the working build,
byte for byte), ran sign-off 1.6d with every check in both modes at the three
corners, and then the flow checks and both simulations. The whole target took
31 minutes, the sign-off run 24 of them, most of that the DRC deck.

The change from r03 is the free site beside each ``and2_0``, and the new
layout's DRC is clean. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  crossings    6 of 6 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        48 of 48 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  clocks       22 of 22 items passed, 395 s
   PASS  rtl          6 of 6 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 431 s
   PASS  power        4 of 4 items passed, 497 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  routing      6 of 6 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 624 s
           note: survivor 107 (control): rtl/sga_coalesce_queue.sv:169: ...
           note: survivor 109 (control): rtl/sga_coalesce_queue.sv:209: g_bank[0].u_queue.entry_count is never reset
   PASS  lvs          11 of 11 items passed, 888 s
   PASS  drc          3 of 3 items passed, 1430 s
           note: density was not checked
   SIGNOFF PASS benguela_sga: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   scan-sim: PASS
   four-state: PASS

The other passes (design, size, grid, placement, macros, parasitics, corners,
exceptions, constrained, sdc, goals) are in the same log. The flow checks
passed on every item.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``083bd41`` (r03)
     - ``5cb57cd``
   * - Setup, worst over modes and corners (ns)
     - +0.335
     - +0.292
   * - Hold, worst (ns)
     - +0.101
     - +0.064
   * - Cell area (um2)
     - 716,870
     - 705,790
   * - Wire length (um)
     - 4,474,700
     - 4,342,100
   * - Power, func at tt (mW)
     - 155.5
     - 152.6
   * - IR drop, VPWR and VGND
     - 0.56% worst
     - 0.54% and 0.49%
   * - DRC
     - 1 (npc.2)
     - 0

What the run leaves unchecked, by its own notes: the inside of the SRAM
macros (black boxes in DRC and LVS), metal density, the SRAMs' timing and
power beyond their typical-only views (so paths through them are estimates),
glitch power, and Gray coding, pulse widths and data stability at the
crossings, which the testbench covers. The global route's overflow and the
starting utilization are the project's own open rows in ``signoff/pending``.
