R11: release 1.1, make signoff from a clean checkout
====================================================

R11 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a fresh clone of commit e1663ff, which
holds the RTL power changes, the partition flow's shared tie cells and delay-cell hold repair,
the partition abstract's antenna values at the top, the new test clocking and the top's flow
changes. It rebuilt both levels from synthesis to GDS, ran the sign-off command on each and then
every own check and failing case. All 30 steps passed in 34 minutes.

.. code-block:: text

   signoff-mrc_chan     SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-oronsay_mrc  SIGNOFF PASS oronsay_mrc: 31 passed; not applicable: frozen, rebuilt, faults
   mrc_chan     placed_cells=7542 setup_slack_ns=0.53574 hold_slack_ns=0.090284 power_mw=10.181
   oronsay_mrc  placed_cells=18442 setup_slack_ns=2.0647 hold_slack_ns=0.10789 power_mw=49.6
   clock report (slow)  clk_smp 1.879 to 2.356 ns, skew 0.257; clk_half 1.629 to 2.374, skew 0.558
   flat timing (func, fast)  clk_half hold +0.047 ns; (shift, fast) clk_smp hold +0.066 ns
   antenna strict       worst ratio 196.94 against 200 (Ant.b_Metal4)
   make signoff: every step passed or is pending (30 steps)

``runs/img/r11_oronsay_mrc.png`` and ``runs/img/r11_mrc_chan.png`` are the routed layouts.

In the same checkout, ``signoff run --release`` gave SIGNOFF PASS at both levels
(``mrc_chan`` 30 checks, ``oronsay_mrc`` 31, the top without the deck's extra rules as for a
release of over 10,000 cells), and ``make handoff`` built every view of both levels and read
each back: 23 read-back steps passed, the standalone constraints within the tolerance of the
sign-off's slack at every mode and corner. CI (``make ci``) passed on a clean clone of the
commit that holds this record.

Targets against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - R10
     - R11
   * - Top's own cells after routing and the shift repair
     - at most 20,000
     - 22,424
     - 18,442
   * - Partition's placed cells
     - at most 7,600
     - 8,068
     - 7,542
   * - Workload power, block
     - at most 61.0 mW
     - 62.26 mW
     - 49.60 mW
   * - Setup, slow, partition and top
     - at least +0.40 and +1.50 ns
     - +0.532, +1.874 ns
     - +0.536, +2.065 ns
   * - Hold, fast, partition and top
     - no lower than release 1.0
     - +0.073, +0.102 ns
     - +0.090, +0.108 ns
   * - Flat hold, both modes and corners
     - no lower than release 1.0
     - +0.034 ns
     - +0.047 ns
   * - Shift repair cells
     - hold in shift and capture at 0.05 ns
     - 1,613
     - 21
   * - Insertion, slow, latest
     - at most 5.1 ns
     - 2.354 ns
     - 2.374 ns
   * - Skew within clk_half, slow
     - at most 0.6 ns
     - 0.423 ns
     - 0.558 ns
   * - Static IR drop, partition and top
     - 1.5% per level
     - 0.11%, 0.08%
     - 0.18%, 0.08%
   * - Strict antenna ratio at the top
     - up to 220 may stand
     - 198.68
     - 196.94
   * - Die areas
     - as released
     - 584,355 and 3,359,739 um2
     - the same

Cells added after synthesis and workload power
----------------------------------------------

``make breakdown`` (``flow/breakdown.py``) reads each stage's DEF and the sign-off's power run.
It counts each cell from the stage where it first appears, by its name and master, and fails
where its power groups differ from the sign-off's by over 1%. Release 1.0's tables come from a
rebuild of commit 187fcd7, which repeated R10 exactly.

Release 1.0 (R10):

.. code-block:: text

   mrc_chan: synthesis 6,404 cells (101,049 um2), layout 8,068 cells (128,606 um2), fillers and decaps 19,882 (239,426 um2) not counted, macros left out

   ==========  ==============================  =====  =======  ========  =============
   stage       kind                            added  changed  area um2  later removed
   ==========  ==============================  =====  =======  ========  =============
   scan        synthesis cells removed            -2                -15
   scan        scan flops swapped                         941    13,659
   placement   synthesis cells removed          -187             -1,598
   placement   port buffers, input                53                439
   placement   port buffers, output              133                965
   placement   tie cells                         364              2,642
   placement   timing-driven placer's buffers    575              4,418             35
   placement   electrical repair, fanout          34                267              6
   placement   electrical repair, load_slew        3                 25
   placement   resized                                     28        33
   clock tree  synthesis cells removed           -44               -354
   clock tree  tie cells                         144              1,045
   clock tree  electrical repair, fanout           6                 64
   clock tree  electrical repair, load_slew        3                 42
   clock tree  clock tree buffers                147              2,687
   clock tree  setup repair, rebuffer             19                125
   clock tree  setup repair, remap                25                240
   clock tree  resized                                    114        -9
   clock tree  hold repair, functional           356              2,671
   routing     electrical repair, fanout          14                103
   routing     resized                                     14       -40
   routing     hold repair, functional            19                138
   routing     antenna diodes, repair              2                 11
   total       after synthesis                 1,664             27,557
   ==========  ==============================  =====  =======  ========  =============

   Changed cells were swapped or resized in place. Later removed counts cells of the kind that a later stage took out again.
   mrc_chan: workload power by unit and group, mW

   ==============  =============  =========  =============  =====  =======  ======
   unit            clock network  registers  combinational  SRAMs  leakage   total
   ==============  =============  =========  =============  =====  =======  ======
   u_correlator            1.123      4.164          1.113  0.000    0.001   6.401
   u_delay_buffer          0.352      0.927          0.218  2.989    0.001   4.487
   u_marker_stats          0.004      0.081          0.139  0.000    0.000   0.225
   u_weighting             0.113      0.287          0.276  0.000    0.000   0.676
   the rest                0.039      0.198          0.027  0.000    0.000   0.264
   total                   1.631      5.658          1.773  2.989    0.002  12.053
   ==============  =============  =========  =============  =====  =======  ======

   The groups leave leakage out. Sign-off counts each group with its leakage, so the check below adds it back.

   =============  =======  ========  ==========  ======
   group             here  sign-off  difference  result
   =============  =======  ========  ==========  ======
   clock network   1.6307    1.6307     +0.00 %      ok
   registers       5.6584    5.6584     +0.00 %      ok
   combinational   1.7739    1.7739     +0.00 %      ok
   SRAMs           2.9894    2.9894     +0.00 %      ok
   leakage         0.0019    0.0019     +0.00 %      ok
   total          12.0525   12.0525     +0.00 %      ok
   =============  =======  ========  ==========  ======

   oronsay_mrc: synthesis 14,798 cells (276,785 um2), layout 22,424 cells (399,870 um2), fillers and decaps 30,849 (316,618 um2) not counted, macros left out

   ==========  =================================  =====  =======  ========  =============
   stage       kind                               added  changed  area um2  later removed
   ==========  =================================  =====  =======  ========  =============
   scan        synthesis cells removed               -8                -58
   scan        scan flops swapped                          3,497    50,760
   placement   synthesis cells removed             -148             -1,321
   placement   port buffers, input                  103                822
   placement   port buffers, output                  66                484
   placement   tie cells                            227              1,647              4
   placement   timing-driven placer's buffers     2,320             25,385          1,275
   placement   electrical repair, fanout             10                 91              3
   placement   electrical repair, load_slew          13                274              4
   placement   electrical repair, max_length          2                 38              1
   placement   resized                                       538       308
   clock tree  synthesis cells removed             -295             -2,449
   clock tree  electrical repair, fanout              9                 65
   clock tree  electrical repair, load_slew          14                278
   clock tree  clock tree buffers                   707             22,339
   clock tree  scan link delay                        4                 65
   clock tree  setup repair, rebuffer               561              3,435
   clock tree  setup repair, remap                  132              1,243
   clock tree  resized                                     2,025    -8,223
   clock tree  hold repair, functional            1,136              9,025
   routing     electrical repair, fanout             18                138
   routing     electrical repair, load_slew           1                 24
   routing     resized                                        80       283
   routing     hold repair, functional              231              1,678
   routing     antenna diodes, at the partitions    909              4,948
   routing     antenna diodes, repair                 1                  5
   shift hold  resized                                         1        -7
   shift hold  hold repair, shift and capture     1,613             11,808
   total       after synthesis                    7,626            123,085
   ==========  =================================  =====  =======  ========  =============

   Changed cells were swapped or resized in place. Later removed counts cells of the kind that a later stage took out again.
   oronsay_mrc: workload power by unit and group, mW

   ===================  =============  =========  =============  ======  =======  ======
   unit                 clock network  registers  combinational   SRAMs  leakage   total
   ===================  =============  =========  =============  ======  =======  ======
   u_align                      2.192      4.826          0.235   0.000    0.002   7.255
   u_weight                     0.189      0.254          0.011   0.000    0.001   0.455
   u_combiner                   0.148      0.469          0.772   0.000    0.000   1.389
   u_outbuf                     0.446      0.899          0.269   2.281    0.001   3.896
   u_ahb                        0.231      0.215          0.007   0.000    0.001   0.454
   u_clkgen                     0.032      0.024          0.007   0.000    0.000   0.063
   the rest                     0.344      0.075          0.116   0.000    0.000   0.535
   own logic and SRAMs          3.581      6.762          1.416   2.281    0.005  14.046
   4 partitions                 6.523     22.631          7.092  11.956    0.008  48.210
   total                       10.104     29.393          8.509  14.237    0.013  62.256
   ===================  =============  =========  =============  ======  =======  ======

   The groups leave leakage out. Sign-off counts each group with its leakage, so the check below adds it back.

   ====================  =======  ========  ==========  ======
   group                    here  sign-off  difference  result
   ====================  =======  ========  ==========  ======
   clock network          3.5821    3.5821     +0.00 %      ok
   registers              6.7646    6.7646     +0.00 %      ok
   combinational          1.4183    1.4183     +0.00 %      ok
   SRAMs and partitions  50.4912   50.4912     +0.00 %      ok
   leakage                0.0054    0.0054     +0.00 %      ok
   total                 62.2562   62.2562     +0.00 %      ok
   ====================  =======  ========  ==========  ======

Release 1.1 (R11):

.. code-block:: text

   mrc_chan: synthesis 6,490 cells (101,008 um2), layout 7,542 cells (124,707 um2), fillers and decaps 20,187 (243,326 um2) not counted, macros left out

   ==========  ==============================  =====  =======  ========  =============
   stage       kind                            added  changed  area um2  later removed
   ==========  ==============================  =====  =======  ========  =============
   scan        synthesis cells removed            -2                -15
   scan        scan flops swapped                         941    13,659
   placement   synthesis cells removed          -192             -1,595
   placement   port buffers, input                53                401
   placement   port buffers, output              133                965
   placement   tie cells                         130                943
   placement   timing-driven placer's buffers    566              4,119             28
   placement   electrical repair, fanout          40                308              9
   placement   electrical repair, load_slew       13                120
   placement   resized                                     16        29
   clock tree  synthesis cells removed           -39               -347
   clock tree  electrical repair, fanout           4                 34
   clock tree  electrical repair, load_slew        2                 31
   clock tree  clock tree buffers                164              2,792
   clock tree  setup repair, rebuffer             19                109
   clock tree  setup repair, remap                29                269
   clock tree  resized                                    138       392
   clock tree  hold repair, functional           115              1,370
   routing     electrical repair, fanout          12                 87
   routing     resized                                      8        -4
   routing     hold repair, functional             2                 15
   routing     antenna diodes, repair              3                 16
   total       after synthesis                 1,052             23,700
   ==========  ==============================  =====  =======  ========  =============

   Changed cells were swapped or resized in place. Later removed counts cells of the kind that a later stage took out again.
   mrc_chan: workload power by unit and group, mW

   ==============  =============  =========  =============  =====  =======  ======
   unit            clock network  registers  combinational  SRAMs  leakage   total
   ==============  =============  =========  =============  =====  =======  ======
   u_correlator            1.130      3.959          1.134  0.000    0.001   6.223
   u_delay_buffer          0.289      0.810          0.130  1.693    0.001   2.922
   u_marker_stats          0.004      0.030          0.054  0.000    0.000   0.087
   u_weighting             0.128      0.288          0.270  0.000    0.000   0.687
   the rest                0.054      0.189          0.018  0.000    0.000   0.261
   total                   1.605      5.276          1.605  1.693    0.002  10.181
   ==============  =============  =========  =============  =====  =======  ======

   The groups leave leakage out. Sign-off counts each group with its leakage, so the check below adds it back.

   =============  =======  ========  ==========  ======
   group             here  sign-off  difference  result
   =============  =======  ========  ==========  ======
   clock network   1.6048    1.6048     +0.00 %      ok
   registers       5.2767    5.2767     +0.00 %      ok
   combinational   1.6061    1.6061     +0.00 %      ok
   SRAMs           1.6934    1.6934     +0.00 %      ok
   leakage         0.0019    0.0019     +0.00 %      ok
   total          10.1811   10.1811     +0.00 %      ok
   =============  =======  ========  ==========  ======

   oronsay_mrc: synthesis 14,886 cells (278,064 um2), layout 18,442 cells (379,694 um2), fillers and decaps 31,113 (336,794 um2) not counted, macros left out

   ==========  ==============================  =====  =======  ========  =============
   stage       kind                            added  changed  area um2  later removed
   ==========  ==============================  =====  =======  ========  =============
   scan        synthesis cells removed            -8                -58
   scan        scan flops swapped                       3,497    50,760
   scan        lockup latches                      6                109
   placement   synthesis cells removed           -13                -94
   placement   port buffers, input               101                916              2
   placement   port buffers, output               67                608
   placement   tie cells                         152              1,103            415
   placement   electrical repair, fanout          95                693             53
   placement   electrical repair, load_slew    1,042              7,969            221
   placement   electrical repair, max_cap         87                633             15
   placement   electrical repair, max_length      44                361              5
   placement   resized                                     24       -54
   clock tree  synthesis cells removed          -368             -3,059
   clock tree  electrical repair, fanout          13                109
   clock tree  electrical repair, load_slew       28                477
   clock tree  electrical repair, max_cap          7                 51
   clock tree  clock tree buffers                804             27,759
   clock tree  setup repair, rebuffer            783              5,616
   clock tree  resized                                    851     1,016
   clock tree  hold repair, functional           519              5,227
   routing     electrical repair, fanout          22                163
   routing     resized                                     20        29
   routing     hold repair, functional           153              1,130
   routing     antenna diodes, repair              1                  5
   shift hold  resized                                      5        -9
   shift hold  hold repair, shift and capture     21                171
   total       after synthesis                 3,556            101,630
   ==========  ==============================  =====  =======  ========  =============

   Changed cells were swapped or resized in place. Later removed counts cells of the kind that a later stage took out again.
   oronsay_mrc: workload power by unit and group, mW

   ===================  =============  =========  =============  =====  =======  ======
   unit                 clock network  registers  combinational  SRAMs  leakage   total
   ===================  =============  =========  =============  =====  =======  ======
   u_align                      1.126      1.179          0.170  0.000    0.002   2.478
   u_weight                     0.202      0.253          0.011  0.000    0.001   0.468
   u_combiner                   0.141      0.464          0.550  0.000    0.000   1.155
   u_outbuf                     0.437      0.907          0.254  2.279    0.001   3.878
   u_ahb                        0.145      0.227          0.006  0.000    0.001   0.379
   u_clkgen                     0.055      0.026          0.000  0.000    0.000   0.081
   the rest                     0.297      0.081          0.058  0.000    0.000   0.436
   own logic and SRAMs          2.403      3.138          1.050  2.279    0.005   8.875
   4 partitions                 6.419     21.104          6.421  6.772    0.008  40.724
   total                        8.822     24.242          7.471  9.052    0.013  49.600
   ===================  =============  =========  =============  =====  =======  ======

   The groups leave leakage out. Sign-off counts each group with its leakage, so the check below adds it back.

   ====================  =======  ========  ==========  ======
   group                    here  sign-off  difference  result
   ====================  =======  ========  ==========  ======
   clock network          2.4041    2.4041     +0.00 %      ok
   registers              3.1400    3.1400     +0.00 %      ok
   combinational          1.0514    1.0514     +0.00 %      ok
   SRAMs and partitions  43.0040   43.0040     +0.00 %      ok
   leakage                0.0053    0.0053     +0.00 %      ok
   total                 49.5995   49.5995     +0.00 %      ok
   ====================  =======  ========  ==========  ======

At the top, 3,595 buffers of the timing-driven placement (2,320 of them left at the end) are
gone: the placement pass keeps none of its own buffering, and the electrical repair buffers the
long and heavily loaded nets itself (1,067 load_slew buffers, mostly on the partition buses).
The 909 preventive diodes are gone, hold cells fell from 2,980 (1,367 functional, 1,613 in the
shift repair) to 693 (672 functional, 21 in the shift repair), and the output-buffer SRAMs' tie cells share a cell each few pins.
In the partition, the tie cells fell from 508 to 130 and the hold cells from 375 to 117. The
port buffers stay, because sign-off asks for a buffer at each port that switches, and so do the
partition's placement buffers, which build the trees of scan_en and rst_n (see the partition's
flow document).

The power fell where the breakdown showed it spent without need: the delay buffer's SRAMs read
one bank a step (2.99 to 1.69 mW a partition), and register banks that change only around a
marker or an access load behind clock gates of their own (the alignment controller 7.26 to
2.48 mW). The specification's Workload power section gives each change with its cause.

Hold in shift and capture
-------------------------

``make test-hold-oronsay_mrc`` classes every end under the shift repair's 0.05 ns margin on
the routed layout before the repair, at each corner, and follows each cell that the repair
adds to the ends that it feeds. Release 1.0, with its own constraints (the R10 layout, the
shift repair reading both corners):

.. code-block:: text

   test hold: 1 ends under 0.05 ns
   route slow
   class                                                         ends  worst_ns deficit_ns
   capture, port                                                    1    -0.046      0.096
   test hold: 255 ends under 0.05 ns
   route fast
   class                                                         ends  worst_ns deficit_ns
   capture, port                                                    3    -0.054      0.123
   scan link, clk_qtr branch to clk_smp branch                      5     0.001      0.149
   scan link, clk_half branch to clk_smp branch                     8     0.019      0.122
   capture, clk_half branch to clk_smp branch                      23     0.022      0.240
   capture, clk_qtr branch to clk_smp branch                       18     0.024      0.165
   scan link, partition to top or back                              1     0.032      0.018
   capture, hclk against the sample clocks                        197    -0.013      9.613
   test hold: 1613 cells added by the shift repair
   final fast
   class                                                        cells
   scan link, hclk against the sample clocks                        9
   capture, hclk against the sample clocks                       1164
   scan link, clk_qtr branch to clk_smp branch                     21
   scan link, clk_half branch to clk_smp branch                    36
   several classes                                                 39
   capture, clk_half branch to clk_smp branch                     112
   capture, clk_qtr branch to clk_smp branch                      133
   scan link, partition to top or back                              5
   capture, port                                                   24
   capture, partition to top or back                               24
   capture, within clk_smp branch                                  31
   scan link, within clk_smp branch                                10
   scan link, divider register against the tree                     1
   scan link, within hclk tree                                      2
   scan link, within clk_qtr branch                                 2
   all cells added                                               1613

Each class was mended where it arises. The capture paths between hclk and the sample clocks
took 1,164 of the 1,613 cells, although the tester never pulses both clocks in one capture
cycle: the specification now says so (Test clocking), and the shift constraints drop the hold
check at the D pins between the two clocks and keep the setup check. The bypass legs had no
matched delay, so in shift the clk_half and clk_qtr branches arrived a divider's delay early
and 245 capture and 57 scan-link cells padded paths from them into clk_smp: the legs now carry
the clk_smp branch's three matched cells. The divider registers' scan link took delay cells
after the tree and now passes a lockup latch, as do chains 0 and 1 into the hclk registers.
The two reset inputs' hold and removal checks at their clk_smp synchronizers go, as in func.
The chip's test clocking may skew clk_smp and hclk by 0.5 ns, which the constraints add to every
path between them. Release 1.1 (R11):

.. code-block:: text

   route, slow corner
   class                                                         ends  worst_ns deficit_ns

   route, fast corner
   class                                                         ends  worst_ns deficit_ns
   capture, port                                                    8    -0.043      0.183
   capture, hclk against the sample clocks                          1     0.031      0.019

   final, fast corner
   class                                                        cells
   several classes                                                  1
   capture, port                                                    2
   capture, within clk_half branch                                  3
   capture, clk_qtr branch to clk_smp branch                        6
   scan link, partition to top or back                              2
   capture, clk_smp branch to clk_qtr branch                        3
   capture, partition to top or back                                2
   scan link, within clk_smp branch                                 2
   all cells added                                                 21

In R11 no end misses the margin at the slow corner. At the fast corner the nine ends under it
are all scan_en into the SCE pins of registers of mrc_output_buffer and of the status registers
of mrc_ahb_regs; the script classes an end reached from a port as a port path, and from scan_en
at an hclk register as a path between the two clocks, so those two rows are the scan enable. The
repair's 21 cells also pad a few capture paths that met the margin narrowly.

Antenna diodes
--------------

The partition's abstract carries every pin's gate and diffusion areas, recounted from the routed
partition and moved to the pin's layer as the sign-off's checker reads them, so the top's
antenna repair works on whole nets across the partition edge and the 909 preventive diodes are
gone. The diodes left are those that the antenna repair placed on
a net its check found over the limit:

.. list-table::
   :header-rows: 1

   * - Level
     - Diode
     - Net
     - Why it is there
   * - top
     - ``ANTENNA_1``
     - ``scan_mode``
     - the port has no driver in the block, and its TopMetal1 wire to the select pins of the
       three clock muxes reaches a cumulative ratio of about 977 without the diode
   * - partition
     - ``ANTENNA_1``, ``ANTENNA_2``, ``ANTENNA_3``
     - ``cfg_threshold[6]``, ``rd_pos[6]``, ``scan_in[0]``
     - input ports whose wire inside the partition, from the north pins to gates deep in the
       logic, breaks the ratio there; release 1.0 had two such diodes

No net that crosses a partition edge needs a diode at the top. The strict check of the top's
GDS, which counts only diffusion that a lower metal joins, gives 196.94 against 200 at the worst gate (Ant.b_Metal4), 198.68 in release 1.0.

Trials
------

Each change was first routed alone, and three layouts failed sign-off before R11.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R11a
     - partition flow on release 1.0's RTL: tie cells shared, delay cells in hold repair,
       shared ties kept 1 um apart
     - 7,496 cells, setup +0.552 ns, hold +0.084 ns; the layout before the spacing had four M2.b
       markers at bank 0
   * - R11b
     - top on release 1.0's partition: test clocking, chains by branch with lockup latches,
       placement without its own buffering, delay cells, hclk unbalanced
     - 19,101 cells with 1,123 preventive diodes; shift repair 86 cells; slack, electrical,
       clocks and crossings passed, and the capture exception matched no path in sign-off's
       check until it named the D pins of each clock's registers
   * - R11c
     - first build of both levels with every change but the RTL
     - top failed: the dec_clk port buffer hung on a gated clk_half net (gate-level simulation
       and equivalence on dec_clk), 14 loads on clk_qtr's strip entry (fanout 8), and func
       recovery of hresetn at +1.158 ns after the shift repair padded it
   * - R11d
     - R11c's fixes with the RTL of release 1.1 and clk_half's advance of a tenth
     - both levels SIGNOFF PASS, but flat hold +0.004 ns at the fast corner into the
       partitions' SRAM data inputs
   * - R11e
     - clk_half's advance at 17% and 15% of the pins' arrival
     - flat hold +0.062 and +0.044 ns, but clk_half's early-to-late spread 0.62 ns, over the
       0.6 ns limit
   * - R11
     - advance at 13.5%
     - this record

Not run or open
---------------

- One gcell edge of the top's global route, in the strip above partition 2, stays one track
  over the adjusted capacity after repair (25 wires against 24). The detailed router closes it
  with no violation, so it was left.
- clk_half's advance at the partitions is set at the slow corner and bounded on both sides:
  flat hold at the fast corner (+0.047 ns, against release 1.0's +0.034 ns) and clk_half's
  early-to-late spread (0.572 ns of 0.6). A balance at both corners would need a session for
  each corner during the tree's construction, which the flow does not have.
- The partition's hold cells in front of its SRAMs are repaired to the flow's 0.1 ns margin
  with the pins aligned; the top's delivery at the fast corner takes part of it back, as flat
  timing shows.
- The workload power comes from a simulation without cell delays, so glitch power is left
  out, and the SRAM figures rest on the Liberty's power conditions, which take MEN, WEN and
  REN as independent pins (specification, Workload power).
- The breakdown's split by unit assigns a cell that the layout added to the unit of most of
  the cells it drives; only the group totals are checked against the sign-off's.
