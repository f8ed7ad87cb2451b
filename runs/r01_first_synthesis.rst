First synthesis and the bank count
==================================

The full RTL was synthesized at ss_100C_1v60 with the functional constraints,
every register kept, on four threads (``make synth``, commit ``0dc782c``). The
cells were counted per unit to set ``NUM_BANKS``.

.. list-table:: Cells per unit, four banks
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Registers each
   * - Coalescing queue
     - 4
     - 7,041 to 7,862
     - 927
   * - Range engine
     - 4
     - 2,841 to 2,905
     - 580
   * - Burst FIFO
     - 4
     - 364 to 398
     - 149
   * - Statistics (with both histograms)
     - 1
     - 12,741
     - 2,246
   * - Ingress
     - 1
     - 736
     - 264
   * - AHB-Lite slave
     - 1
     - 164
     - 62
   * - Clock generator and reset synchronizers
     - 1
     - 22
     - 18

The total is 55,836 cells with 9,192 registers and 0.519 mm2 of standard
cells (3.376 mm2 with the fourteen macros). A trial with two banks gave
31,818 cells. Four banks come nearest the planned 75,000 cells, so
``NUM_BANKS`` stays 4. The range engines came out at 40% of the planned 7,000
cells each, because the merge is a one-hot placement network over four stored
ranges with no wide arithmetic.

Slack before any buffering, with ideal clocks and fan-out wire loads, was
-2.96 ns on ``clk_core``, -1.10 ns on ``clk_bank``, -1.66 ns on ``clk_stat``
and +6.85 ns on ``hclk``. The synthesizer's own layout estimate met every
clock. The latest paths run from the ingress push registers into the queue's
match and fold, from the queue's oldest entry to the drain register, and
through the engine's forwarding multiplexer. Their slack after placement
decides whether the RTL needs another stage.

The smaller cell area matters for the floorplan. At 56% utilization the logic
needs about 0.93 mm2, less than the three macro rows of the plan leave between
them, so the outline is set by the macro rows rather than by the logic.
