Placement and the synthesis margin on the core clock
====================================================

The first placement of the full netlist (commit ``3bdfdf7``, synthesis with no
margin) missed ``clk_core`` by 1.49 ns at ss with ideal clocks, with a total
negative slack of -448 ns. The bank, statistics and host clocks met with
+3.58, +2.64 and +6.88 ns. Synthesis builds each path just to the period and
spends the rest on area, so placement wires, scan flops (0.67 ns of setup on
``sdfstp_1`` against 0.3 ns on ``dfrtp_1``) and repair buffers came on top of
a path that had no room left.

Two synthesis margins on ``clk_core`` alone were placed side by side (four
threads each, ``build/trial_m1.5`` and ``build/trial_m3.0``).

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Cells
     - WNS ``clk_core`` (ns)
     - TNS (ns)
   * - 0
     - 55,836
     - -1.491
     - -448
   * - 1.5 ns
     - 56,882
     - -0.937
     - -90
   * - 3.0 ns
     - 60,226
     - -1.348
     - -273

A margin of 1.5 ns helped, and 3.0 ns made it worse: the larger cells crowd
the bands and lengthen the wires. The worst path left runs from one ingress
push register, shared by all four queues across the die, through a buffer
tree and about 30 levels of the queue's match and fold into its free count.
About 1.2 ns of it is the shared fan-out. The margin stays at 1.5 ns, and the
RTL gives each bank its own push registers and takes the free count off the
match path.

Setup repair at placement
-------------------------

The placement stage then gained a setup repair with ideal clocks after the
electrical repair (commit ``5ffa8d6``, synthesis margin 1.5 ns, RTL of
``ae87f1f``). The same netlist placed with it met every clock at ss:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before (ns)
     - WNS after (ns)
   * - ``clk_core``
     - -0.94
     - +1.04
   * - ``clk_bank``
     - +3.44
     - +2.64
   * - ``clk_stat``
     - +2.52
     - +2.19
   * - ``hclk``
     - +7.29
     - +7.87

Total negative slack went from -90 ns to 0. Utilization at placement is 54.3%
with no region above 65%, and the floorplan check passes. The ``hresetn``
removal check misses by 0.26 ns with ideal clocks, which hold repair after the
clock tree must cover.
