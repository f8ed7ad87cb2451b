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
