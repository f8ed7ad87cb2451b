r09: where the power and area of release 1.1 go
================================================

Every figure below is from the clean-checkout build of release 1.1 (commit
``316f5ae``, run record r08): its sign-off power run at tt with the activity
of the testbench workload, its final layout with the tt parasitics, the route
and ECO databases, and its synthesized netlist. The tables are printed by
``scripts/power_baseline.py``, which reads the layouts through
``scripts/power_baseline.tcl`` in the place-and-route tool.

Power
-----

Sign-off gives 151.54 mW. Of the 79.97 mW of macro power, 54.00 mW is the
fixed estimate that sign-off adds per instance from the limits file
(4.0 mW for each 256x32, 3.0 mW for each 512x32), and 25.97 mW is the
macros' Liberty clock-pin power. The instance table sums to 97.54 mW, which
with the fixed 54.00 mW gives the sign-off figure.

=========================================  ======
Figure                                     mW
=========================================  ======
power                                      151.54
internal_power                              61.22
switching_power                             36.17
leakage_power                                0.15
clock_power                                 15.09
sequential_power                            26.52
combinational_power                         29.97
macro_power                                 79.97
macro, fixed estimate (12 x 4.0, 2 x 3.0)   54.00
macro, Liberty clock-pin power              25.97
instance table, summed                      97.54
=========================================  ======

The instance table is summed by unit below. Cells named after the RTL take
their unit from the name. Clock trees are the trunk, tap, pad and local tree
buffers (``ctrunk_*``, ``ctap_*``, ``*_pad*``, ``croot_*``, ``clkbuf_*``).
Repair buffers are ``rebuffer*``, ``load_slew*``, ``hold*``, ``max_cap*``,
``input*``, ``output*``, ``wire*`` and ``antbuf*``, and the pin buffers
beside the macro inputs (``buf*``) have a row of their own. A buffer whose
loads are all scan pins, through other buffers, counts as scan.

The synthesized logic (``_NNNNNN_``) and the logic that repair rebuilt
(``remap*``) carry no unit. Each such cell takes the unit of the registers,
macros and output ports that its output reaches first through combinational
cells, where these are of one unit, with a macro counted as its engine or as
statistics and scan pins left out (43,586 cells). Otherwise it takes the unit
of the registers, macros and input ports that reach it first (3,692), or the
one unit common to both sides (5). The 12 cells left are the unattributed
row. So decode that feeds all four queues counts as the ingress's.

===============================  ======  ========  =========  =======  ======  ======
Unit                             Cells   Internal  Switching  Leakage  Total   Share
===============================  ======  ========  =========  =======  ======  ======
ingress                            1072      1.59       0.77    0.000    2.36    1.6%
queue 0                            7206      5.35       1.02    0.000    6.38    4.2%
queue 1                            7719      5.48       1.26    0.000    6.74    4.5%
queue 2                            7409      5.36       1.08    0.000    6.44    4.2%
queue 3                            7498      5.38       1.17    0.000    6.55    4.3%
engine 0                           2825      1.22       0.06    0.000    1.28    0.8%
engine 1                           2791      1.22       0.05    0.000    1.27    0.8%
engine 2                           2863      1.21       0.05    0.000    1.26    0.8%
engine 3                           2782      1.22       0.07    0.000    1.28    0.8%
engine 0 macros                       3      5.75       0.01    0.029    5.79    3.8%
engine 1 macros                       3      5.75       0.02    0.029    5.80    3.8%
engine 2 macros                       3      5.75       0.01    0.029    5.79    3.8%
engine 3 macros                       3      5.75       0.02    0.029    5.80    3.8%
burst FIFO 0                        360      0.30       0.00    0.000    0.30    0.2%
burst FIFO 1                        370      0.30       0.00    0.000    0.30    0.2%
burst FIFO 2                        380      0.30       0.00    0.000    0.30    0.2%
burst FIFO 3                        391      0.30       0.00    0.000    0.30    0.2%
statistics                         2919      0.20       0.01    0.000    0.21    0.1%
burst histogram                    4845      0.00       0.00    0.000    0.00    0.0%
run histogram                      4888      0.00       0.00    0.000    0.00    0.0%
counter macros                        2      2.76       0.00    0.035    2.80    1.8%
AHB-Lite slave                      209      0.11       0.00    0.000    0.12    0.1%
clock generator and resets           30      0.08       0.04    0.000    0.12    0.1%
clock trees                         663      3.13      11.90    0.000   15.03    9.9%
scan                                903      0.00       0.03    0.000    0.04    0.0%
pin buffers                         490      0.06       0.04    0.000    0.10    0.1%
repair buffers                    11498      2.65      18.55    0.000   21.20   14.0%
taps, fillers and antenna cells   67320      0.00       0.00    0.000    0.00    0.0%
unattributed                         12      0.00       0.00    0.000    0.00    0.0%
macros, fixed estimate               14                                 54.00   35.6%
total                            137457                                151.54  100.0%
===============================  ======  ========  =========  =======  ======  ======

The macros take 79.97 mW (53%), and the 54 mW of it that is fixed is an
estimate, since the SRAM models are typical-only. Each bank's three macros
take 5.8 mW of clock-pin power. The four coalescing queues take 26.1 mW
(17%), almost all internal power of their 3,708 core-clock registers and
their match logic. Repair buffers take 21.2 mW (14%), 18.6 mW of it
switching, and the clock trees 15.0 mW, close to sign-off's 15.09 mW of clock
power. The engines run on the bank clock and take 1.3 mW each, and the
statistics unit, its gated histograms, the FIFOs and the AHB-Lite slave
together take less than 2 mW at this workload.

Area
----

Synthesis gave 57,012 cells of 526,939 um2 besides the macros. The final
layout holds 714,773 um2 of cells without the fillers, which is sign-off's
698,321 um2 of cell area with the 16,452 um2 of taps. ECO cells are the 6
cells that the ECO stage added and the 4 that it resized, found by comparing
its database with the route stage's.

========================================  =====  ===========  ======
Class                                     Cells  Area um2     Share
========================================  =====  ===========  ======
synthesis logic                           45129    306,475.2   42.9%
scan flops                                 9188    274,537.1   38.4%
other registers, latches and clock gates      6        146.4    0.0%
rebuilt logic (remap)                      2249     12,937.4    1.8%
taps                                      13149     16,452.0    2.3%
clock tree                                  663     13,082.5    1.8%
pin buffers                                 490      7,357.1    1.0%
repair buffers                            12388     83,443.8   11.7%
antenna cells                                96        282.8    0.0%
ECO cells                                    10         58.8    0.0%
total, macros and fillers apart           83368    714,773.0  100.0%
fillers                                   54075    222,654.8
SRAM macros                                  14  2,857,627.5
========================================  =====  ===========  ======

The repair buffers by kind and drive strength, in um2:

=========  ======  ======  ======  =====  =====  =====  ======  ======
Kind       x1      x2      x4      x6     x8     x12    x16     Total
=========  ======  ======  ======  =====  =====  =====  ======  ======
rebuffer   10,611  15,517  15,526  8,061  8,955  5,276  10,525  74,473
load_slew     507   1,456   1,246    788    267    781     265   5,310
hold        1,790     340     128                                2,258
input         209      70     330     34     19     20             682
max_cap       101     195      23     23                           342
antbuf                          8    158     15     20             200
output        165                                                  165
wire            4      10                                           14
=========  ======  ======  ======  =====  =====  =====  ======  ======

Scan flops take 38% of the cell area, and the buffers of repair another
12%, 89% of them of the kind that timing-driven placement and setup repair
add (``rebuffer*``).

Of the 9,192 registers, 5,011 load under an enable (``$_DFFE_`` in their
name). Synthesis built no separate enable multiplexer: the netlist holds 23
``mux2`` cells in all. In 1,723 registers the hold path is merged into the
cell on the D pin, which takes the register's own Q (mostly ``a22o_1`` and
``a221o_1``, 15,192 um2 in all, the data logic included). In 3,264, mostly
queue registers, Q comes back two or three cells before D, inside the queue's
merge logic, and in 24 it was not found within three cells.

==========================  =========  ======  =============  ================  =========  ==========  =====================
Unit                        Registers  Enable  Q into D cell  Q 2-3 cells back  No Q back  D cell um2  D cells
==========================  =========  ======  =============  ================  =========  ==========  =====================
ingress                           264     144             92                52          0       823.3  48 a22o_1, 18 a221o_1
queue 0                           927     904            109               790          5       988.4  41 a22o_1, 40 a221o_1
queue 1                           927     904            128               773          3     1,154.9  47 a221o_1, 46 a22o_1
queue 2                           927     904            129               768          7     1,153.6  48 a221o_1, 42 a22o_1
queue 3                           927     904            111               784          9     1,028.5  62 a221o_1, 20 a22o_1
engine 0                          577     143            137                 6          0     1,196.1   128 a22o_1, 4 o21a_1
engine 1                          577     143            142                 1          0     1,237.4   132 a22o_1, 5 o21a_1
engine 2                          577     143            142                 1          0     1,236.2  132 a22o_1, 4 xnor2_1
engine 3                          577     143            140                 3          0     1,221.2   132 a22o_1, 4 o21a_1
burst FIFO 0                      149     143            140                 3          0     1,216.2   135 a22o_1, 4 and2_1
burst FIFO 1                      149     143            126                17          0     1,092.3    119 a22o_1, 4 or2_1
burst FIFO 2                      149     143            125                18          0     1,084.8   119 a22o_1, 4 and2_1
burst FIFO 3                      149     143            124                19          0     1,076.0    118 a22o_1, 4 or2_1
statistics                        194      49             26                23          0       227.7    7 a221o_1, 7 a22o_1
burst histogram                  1024       0              0                 0          0         0.0
run histogram                    1024       0              0                 0          0         0.0
AHB-Lite slave                     62      58             52                 6          0       455.4    49 a22o_1, 1 a32o_1
clock generator and resets         12       0              0                 0          0         0.0
total                            9192    5011           1723              3264         24    15,192.1
==========================  =========  ======  =============  ================  =========  ==========  =====================

Wire
----

The routed length is read from each net's wire in the final database, as
the sum of the path segments on each layer, without vias. It gives
4,319,139 um, the sign-off figure exactly. The classes are those of run
record r07: a net is classed by its logical driver and by its loads, looking
through buffers and inverters that are not named after the RTL, with clock,
reset, scan and tie nets first. The switching power is
0.5 C V\ :sup:`2` times the toggle rate of the driver pin, with the tt load
of pins and wire. It sums to 36.21 mW against sign-off's 36.17 mW.

======================================  =====  =======  ======  ============
Class                                   Nets   mm       Share   Switching mW
======================================  =====  =======  ======  ============
descriptor distribution                  2998    640.9   14.8%         15.63
engine to its SRAM macros                1823    491.9   11.4%          0.40
within queue 3                           8219    327.7    7.6%          1.69
within queue 1                           8544    317.9    7.4%          1.54
within queue 2                           8104    277.9    6.4%          1.52
within queue 0                           7769    272.7    6.3%          1.51
within statistics                        3394    257.2    6.0%          0.02
SRAM read data to engine                  898    165.6    3.8%          0.70
within engine 0                          2949    110.3    2.6%          0.07
within engine 3                          2842    110.0    2.5%          0.08
scan: enable tree                         737    108.5    2.5%          0.00
within engine 1                          2843    103.3    2.4%          0.06
clock: local trees                        483     92.2    2.1%          8.71
within engine 2                          2957     90.3    2.1%          0.06
within run histogram                     4019     82.0    1.9%          0.00
statistics to counter macros              273     77.9    1.8%          0.01
reset nets                                613     77.8    1.8%          0.00
other                                     461     73.4    1.7%          0.18
within burst histogram                   3937     67.0    1.6%          0.00
engine and burst FIFO                     486     64.7    1.5%          0.03
histogram read path                      2049     61.9    1.4%          0.00
within ingress                           1182     53.1    1.2%          0.63
queue and range engine                    418     50.3    1.2%          0.09
clock: generator, trunks and taps         189     49.3    1.1%          3.19
counter macros to statistics              188     47.3    1.1%          0.00
AHB bus ports                             198     40.8    0.9%          0.02
statistics to histograms (bin updates)    166     37.5    0.9%          0.00
scan: chain, between units                117     37.3    0.9%          0.02
within burst FIFO 0                       309     32.3    0.7%          0.00
within burst FIFO 3                       284     23.5    0.5%          0.00
within burst FIFO 1                       288     23.0    0.5%          0.00
AHB-Lite slave and statistics             102     16.4    0.4%          0.00
burst FIFO and statistics (events)        585     16.0    0.4%          0.00
scan: chain, within a unit                 58      7.4    0.2%          0.01
within burst FIFO 2                       250      6.7    0.2%          0.00
within AHB-Lite slave                     113      3.2    0.1%          0.00
tie cells to their loads                   74      2.1    0.0%          0.00
within clock generator and resets          19      1.1    0.0%          0.02
scan: test_mode                             6      0.7    0.0%          0.00
unloaded or undriven                      559      0.0    0.0%          0.00
total                                   71503  4,319.1  100.0%         36.21
======================================  =====  =======  ======  ============

The descriptor distribution from ingress to the queues is 14.8% of the wire
and carries 15.6 mW, 43% of all switching power. The engines' write side of
their macros is 11.4% of the wire but toggles little (0.4 mW). The local
clock trees carry 8.7 mW and the trunks and taps 3.2 mW.

The 20 longest nets, with their load at tt:

=================  =====  =======  ===========  ============  ==========================  =================================
Net                um     Load pF  Toggles M/s  Switching mW  Driver                      Class
=================  =====  =======  ===========  ============  ==========================  =================================
ctrunk_core_2_clk  1,681    0.360        200.0         0.117   ctrunk_core_2 (clkinv_16)  clock: generator, trunks and taps
net8055            1,552    0.231          3.0         0.001    rebuffer8055 (clkbuf_16)          engine to its SRAM macros
net8060            1,542    0.238          3.0         0.001    rebuffer8060 (clkbuf_16)          engine to its SRAM macros
net2393            1,538    0.388         46.7         0.029    rebuffer2393 (clkinv_16)            descriptor distribution
net8079            1,530    0.235          6.0         0.002    rebuffer8079 (clkbuf_16)          engine to its SRAM macros
net15006           1,498    0.243          0.2         0.000      rebuffer15006 (inv_12)          engine to its SRAM macros
net10704           1,480    0.248          0.0         0.000      rebuffer10704 (inv_16)          engine to its SRAM macros
net10779           1,469    0.184          0.0         0.000    rebuffer10779 (clkinv_8)          engine to its SRAM macros
net10267           1,447    0.227          0.2         0.000      rebuffer10267 (inv_12)          engine to its SRAM macros
net15425           1,420    0.367         50.1         0.030   rebuffer15425 (clkinv_16)            descriptor distribution
net13612           1,405    0.328         46.5         0.025      rebuffer13612 (inv_16)            descriptor distribution
net2608            1,388    0.350         44.6         0.025    rebuffer2608 (clkinv_16)            descriptor distribution
net2455            1,387    0.375         43.6         0.027    rebuffer2455 (clkinv_16)            descriptor distribution
net6462            1,386    0.314         50.0         0.025    rebuffer6462 (clkinv_16)            descriptor distribution
net10599           1,385    0.222          0.4         0.000      rebuffer10599 (inv_12)          engine to its SRAM macros
net15637           1,384    0.358         45.9         0.027   rebuffer15637 (clkinv_16)            descriptor distribution
net17256           1,380    0.282          0.0         0.000  load_slew17256 (clkbuf_16)                     within queue 3
net10686           1,379    0.217          0.0         0.000      rebuffer10686 (inv_16)          engine to its SRAM macros
net17590           1,379    0.280         23.9         0.011      rebuffer17590 (inv_12)            descriptor distribution
net10270           1,378    0.200          0.0         0.000      rebuffer10270 (inv_12)          engine to its SRAM macros
=================  =====  =======  ===========  ============  ==========================  =================================

Beside one clock trunk, the longest nets are the repair buffers' strings to
the engines' macros, at 3 M toggles per second or less, and the descriptor
broadcast, at 24 to 50 M toggles per second, which costs 0.01 to 0.03 mW on
each of these nets.

The push words of ingress
-------------------------

The push registers of ingress have no enable (``$_DFF_PP0_``), so they load
every core cycle whether or not a descriptor is pushed. Each bit of
``push_seq`` and ``push_index`` toggles at 44 to 49 M per second, in about
half of all cycles, while each active ``push_valid`` bit is high in 12% of
them. Through 1,580 buffers and 313 mm of wire the words reach the match
logic of all four queues:

===========  ====  ===================  =======  =======  ================  ==================  ===========  ==================================================================
Register     Bits  Toggles M/s per bit  Buffers  Wire mm  Net switching mW  Buffer internal mW  Register mW  Loads by unit
===========  ====  ===================  =======  =======  ================  ==================  ===========  ==================================================================
push_index     16                 44.5      410     89.6              2.25                0.31         0.11  ingress:31 mixed:1 queue 0:517 queue 1:595 queue 2:330 queue 3:611
push_resync     2                 37.9       55      9.9              0.21                0.02         0.01               ingress:1 queue 0:67 queue 1:66 queue 2:66 queue 3:66
push_seq       32                 49.3     1083    202.3              5.51                0.69         0.22     ingress:239 queue 0:1115 queue 1:1115 queue 2:1123 queue 3:1128
push_valid      8                 12.0       32     11.2              0.06                0.01         0.04               ingress:1 queue 0:40 queue 1:36 queue 2:37 queue 3:38
===========  ====  ===================  =======  =======  ================  ==================  ===========  ==================================================================

The broadcast trees cost 8.0 mW of net switching, 1.0 mW of internal power
in their buffers and 0.4 mW in the registers, 9.4 mW together or 6% of
the block's power. The queue logic that the changing
words toggle behind them is inside the queues' 26.1 mW and is not separated.

Commands
--------

The run took 15 s, with two threads for the place-and-route tool. BUILD is
the build folder of the clean checkout of ``316f5ae``::

   PNR="$(make -s THREADS=2 --eval 'pnr-command: ; @echo $(PNR)' pnr-command)" \
     python3 scripts/power_baseline.py BUILD --work /tmp/power_baseline

The script stopped, as it should, on a copy of the build whose activity file
had one line changed (``activity.tcl:100: unparsed line``) and on a copy
without ``report.json``.

Not measured
------------

The power is sign-off's: tt, the one workload of the testbench, and the
fixed macro estimate. Nothing was simulated again. What an enable on the
push registers would save was not measured, since the toggle rate of the
queue logic with held words needs a new activity run. The attribution of
unnamed logic rests on connectivity and is not checked against the RTL. The
enable search stops three cells before D, and the area of the hold path that
is merged into other logic cannot be separated. Vias are not counted in any
length. Leakage is shown per unit but is almost all in the macros (0.15 mW
in all).
