P0 to P4 and R19 to R21: release 1.7, D2K's power on the grade's work
=====================================================================

Release 1.6 met D2K's power bound of 55.9 mW with 55.42 mW, on a workload whose output and delay
buffer worked on fewer cycles than the grade's. This record gives the workload that does at
least the grade's work, D2K's power on it with release 1.6's layouts (P0), three attempts at the
causes that the breakdown names (P1 to P3), the two flow weaknesses that a second reading of
D2K's flow had found, the releases rebuilt from their commits, and the ``make signoff`` run R19
on the result, then a fourth attempt (P4) and two ``make signoff`` runs on later commits (R20,
R21). The grade is release 1.5's throughout.

Equal work
----------

d2k_workload now runs fifteen frames of input with the grade's channel statistics at delays of
0, 450, 1,030 and 1,500 symbols (testbench document, Workload of sign-off's power). Sign-off's
power reads the whole run in both products. ``make PRODUCT=d2k workload-duty`` measures both
dumps and fails where D2K does less work, and ``workload-duty-case`` holds the grade's run to
D2K's duties and must fail.

.. code-block:: text

   make PRODUCT=d2k workload-duty
   workload-duty grade: window 0.0 to 52660.5 ns, 3949 clk_half and 7899 clk_smp cycles
   workload-duty grade: input samples other than zero on 60.8% of clk_smp cycles
   workload-duty grade: mean cw_valid 71.3%, mean read 35.8%, LLRs delivered 11264
   workload-duty d2k: window 0.0 to 75598.5 ns, 5669 clk_half and 11338 clk_smp cycles
   workload-duty d2k: input samples other than zero on 72.9% of clk_smp cycles
   workload-duty d2k: mean cw_valid 72.3%, mean read 36.3%, LLRs delivered 16384
   workload-duty: pass  weighted words valid: d2k 72.3%, grade 71.3%
   workload-duty: pass  reads of the least-read bank: d2k 36.1%, grade 35.7%

Fourteen frames would give about 71.0% (one block fewer over 264 fewer clk_half cycles), short
of the grade's. The input is not zero on 72.9% of D2K's cycles
against 60.8% of the grade's, so D2K's correlators do more work than the grade's on top of the
duties asked for.

Energy per LLR, from sign-off's workload energy of the block over the LLRs that the run
delivers, beside the figure at the nominal 300 million LLRs a second:

.. list-table::
   :header-rows: 1

   * - Product, layouts
     - Workload energy
     - LLRs delivered
     - Energy per delivered LLR
     - At 300 million LLRs a second
   * - grade, R15 (release 1.5)
     - 2,763.5 nJ over 52.67 us
     - 11,264
     - 245.3 pJ
     - 174.9 pJ
   * - D2K, R18's layouts on the new workload (P0)
     - 4,431.8 nJ over 75.61 us
     - 16,384
     - 270.5 pJ
     - 195.4 pJ
   * - D2K, release 1.7 (R19)
     - 4,408.8 nJ over 75.61 us
     - 16,384
     - 269.1 pJ
     - 194.4 pJ

The delivered figure is the larger because both workloads spend part of their run filling the
delay buffer and draining it, with the block clocked and no LLR leaving.

Baseline P0
-----------

Sign-off's power of R18's D2K layouts on the new workload is 58.617 mW for the block (the
partition 11.988 mW in its own run, the top's own cells 10.665 mW), 2.72 mW over the bound. By
unit and group against the grade's run R15 (``make PRODUCT=d2k power-causes`` with POWER_EARLIER
naming R15, the whole report in ``runs/power/d2k_causes_equal_work.txt``), in mW:

.. code-block:: text

   group                    partition R15  partition D2K  top's own R15  top's own D2K  block R15  block D2K  change
   tree buffers                     1.281          1.443          2.875          2.848      7.999      8.620  +0.622
   clock gates                      0.041          0.043          0.122          0.123      0.284      0.293  +0.009
   register clock pins              3.273          3.233          2.708          2.800     15.800     15.731  -0.070
   register data                    2.326          2.708          0.826          0.904     10.131     11.737  +1.605
   logic                            1.450          1.743          0.797          0.819      6.595      7.790  +1.195
   repair and port buffers          0.268          0.350          0.430          0.561      1.503      1.960  +0.457
   SRAMs                            1.900          2.469          2.559          2.610     10.158     12.486  +2.328
   total                           10.539         11.988         10.316         10.665     52.471     58.617  +6.146

- The delay buffer's banks add 2.28 mW for the block. At equal duty this is the macro's own
  access energy: the 512-word bank's Liberty gives 42.3 for a write and 36.0 for a read
  against the 256-word bank's 33.4 and 26.0 (typical corner, rise power of A_CLK and B_CLK),
  and the ports already enable only the bank that is read (one bank a step).
- Register data and logic add 2.80 mW, 2.70 mW of it in the partitions, nearly all in the
  correlators (5.811 mW a partition against 5.295 mW). Their input is not zero on 72.9% of
  the cycles against 60.8%, and the pair bus from the input registers at the foot of the bank
  channel runs about 700 um to the correlator's window against about 450 um in the grade (centre
  to centre, x plus y).
- The trees add 0.62 mW, 0.16 mW a partition: the clk_smp tree's leaves come 47 of 109 full
  (fanout 8) against 65 of 105 in the grade, over one more level (path depth 5 to 7 against 4
  to 6) and 12% more wire (17,065 um against 15,222 um).
- Repair and port buffers add 0.46 mW: the partition's pair-bus rebuffers (588 cells, 0.143 mW
  against 0.070 mW) and the top's repair of nets into the wider partitions.

The bound leaves 3.43 mW above the grade's 52.47 mW, and the banks' access energy and the
correlators' longer active share take 5.08 mW on their own.

Attempts
--------

Each attempt changed one thing, was built through both D2K levels to GDS from the same sources
(``make PRODUCT=d2k gds-mrc_chan views-mrc_chan gds-oronsay_mrc``, THREADS=4, about 4 minutes),
and was judged by sign-off's power and slack (``signoff run --only power,slack``) at both
levels. The block is four times the partition's figure plus the top's own cells, as sign-off's
top figure is; P0's full runs gave 58.617 mW both ways.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition mW
     - Top's own mW
     - Block mW
     - Setup, partition / top (ns)
     - Hold, partition / top (ns)
   * - P0
     - release 1.6's layouts (R18) on the new workload
     - 11.988
     - 10.665
     - 58.617
     - +0.269 / +0.809
     - +0.120 / +0.103
   * - P1
     - partition placement density 0.62 to 0.75
     - 12.040
     - 10.945
     - 59.104
     - +0.398 / +0.621
     - +0.118 / +0.109
   * - P2
     - the correlator held to the room beside the bank column
     - 12.600
     - 10.696
     - 61.097
     - +0.186 / +0.758
     - +0.139 / +0.103
   * - P3
     - five idle banks of the top behind clock gates (RTL, D2K only)
     - 11.988
     - 10.362
     - 58.314
     - +0.269 / +0.759
     - +0.120 / +0.104
   * - P4
     - the correlator's window in a ring of gated slots (RTL, D2K only), after R19
     - 12.422
     - 9.994
     - 59.682
     - +0.059 / +0.612
     - +0.123 / +0.107

P1, compactness. The partition's cells fill 29% of the room beside and above D2K's bank column
(136,016 um2 of 474,274 um2) against 36% in the grade's, so the first attempt raised the
partition's density target to keep each unit compact. The correlator's cells came closer (mean distance from their centre 151 um against 167 um; the
grade's is 195 um, so D2K's correlator was already the more compact), and the clk_smp tree's
wire fell from 17,065 to 14,640 um. The tree still took 183 buffers against 182 and 0.087 mW
more, the total wire fell by 0.6% only, since the bank nets and the pair bus set it, and the
partition's clk_half insertion came 80 to 110 ps earlier, which the top's tree made up with
0.235 mW of its own. Not kept.

P2, the pair bus. The correlator was held to a region beside the bank column (an inclusive
region of the global placer, with the spares planned inside it joining its group), so that its
window sits near the input registers. The window moved from 763 um to 264 um above the core's
foot and the pair-bus rebuffers fell by 20 cells and 0.021 mW. The clock tree then had to
reach the correlator at the foot of the east side and the weighting unit in the north-west
corner: 129 buffers on 34,254 um of wire, 320 ps of skew and 380 ps of slew at a register in
the tree stage's estimate, and 0.590 mW more. Setup fell to +0.186 ns. Not kept.

P3, idle clocking. The top's breakdown gave pair_max, latest and ws_slot in the alignment
controller and the output buffer's hold and capture words 495 uW of register clock pins, on
banks that take a new value once a frame or on at most 57% of their edges. In D2K alone these
banks load through clock gates on the edges after the decision, the frame slot's store, the
hold load and a read (specification, Clock gates, rows marked D2K); the grade's netlists are
unchanged. The change was read first by a reader outside it, with thirteen worked cases (design
review, Idle clocking of D2K's top, P17-1 to P17-13). The alignment controller fell by 0.281
mW and the output buffer's cells by 0.115 mW, and the top's tree rose by 0.070 mW with 33 more
buffers (P17-6: the gated subtrees sit later than the banks they replace, and the rest of the
tree is balanced to them). Kept, as the best of the three.

P4, a window that stops shifting. The correlator's 17 window banks took 2.528 mW of each
partition's 11.988 mW, since each loads on every clk_smp edge. In P4, made after R19, window[0]
stays as it is and window[1] to window[16] become 16 slots of 16 bits, each loaded once in 16
edges through its own clock gate, while the marker bit that weights each sample follows the
slot's age (a 4-bit pointer and a table per sample and lag). The partial sums hold up to 20
terms and widen to 13 bits. The outputs are those of the shifting window: both locked benches
passed in the simulator, and a model of both windows (``runs/attempts/p4_ring_check.py``)
agreed over 35,362 edges of nine stimuli with 24 resets each, where 12-bit partial sums would
have wrapped on 503 edges. The model fails with a wrong age table (``--fault age0``: 4 table
entries and 101,923 edges differ). The layout needed two
settings of its own: 21 spare groups (with 20 a register lay 100.9 um from a free spare flop),
and the input buffers held within 20 um of their pins, since the placer had left the fe_data
buffers 113 to 144 um above them and four of their pins then read an antenna ratio of 214.9 at
the top, which the last-diode stage could not mend (its held reroute still joined the diodes on
Metal3, and the stage stopped). The partition's power, summed from sign-off's per-instance
report by unit and cell kind, against P3's layout rebuilt on this machine (which gave P3's
11.988 mW again):

.. code-block:: text

   mrc_chan D2K, mW                 P3      P4   change
   u_correlator registers          4.471   2.953   -1.518  (window 2.528 -> window[0] 0.143, slots 0.712)
   u_correlator logic              1.329   3.425   +2.096
   u_correlator clock gates        0.011   0.061   +0.050
   clock tree buffers              1.443   1.106   -0.337
   port and repair buffers         0.247   0.417   +0.170
   partition                      11.988  12.422   +0.434
   top's own tree buffers          2.900   2.613   -0.287

The slots' clocks stop, but every slot's data pins follow window[0] on every edge (0.712 mW for
256 registers), and each edge changes the weight of every slot, so the adder's operands flip
as often as the shifting taps did, now through a mask and an inversion per sample: the
synthesized partition grew from 6,696 to 9,555 cells and its correlator's logic to 2.6 times
P3's. Setup fell to +0.059 ns, on paths from the pointer through the tables into the partial
sums and into the energy step. The top's tree fell by 0.287 mW with the changed partition
views, which P1 had shown in the other direction. Not kept: the block came to 59.682 mW, 1.37 mW
over P3. The change stands as ``runs/attempts/p4_ring_window.patch`` on commit c418bcb.

What limits it. The best layouts, P3's, give 58.314 mW, 2.41 mW over the bound. Above the
grade's figure stand mostly the banks' access energy (2.28 mW), which no layout or gate changes
at equal accesses, and the correlators' data and logic at their longer active share (2.70 mW in
the partitions). Release 1.5 rejected holding the correlator's window while its input is zero,
because its saving comes only from the zeros of a workload (design review, Idle clocking of
release 1.5), and that holds here. Neither tree nor placement attempt recovered the trees'
0.62 mW: the placer already keeps the correlator compact, and every change of where the
correlator sits moved the tree's cost elsewhere. A window that stops shifting (P4) saves its
registers' clocks but moves the cost into the adder, since the data or the weights must move
against each other on every edge.

The flow's two weaknesses
-------------------------

The last-diode stage now routes a partition pin's diode net freely and holds it to Metal1 and
Metal2 only where the diode then joins the pin on Metal3 or above, checks every diode's join
layer from the net's wire, and times the result in both modes at both corners, failing on setup
under 0 or hold under +0.10 ns (top-level layout document, Last diodes). A layer range is set
for a whole net, so a held net is held whole: the router takes no range for one stretch of a
net. On R18's layout no partition pin needs a diode, and D2K's and the grade's GDS are unchanged
by the stage. Its failing cases: ``diode-join-case`` (a diode drawn over Metal3) and
``diode-timing-case`` (raised uncertainties: setup -0.108 ns at slow, hold +0.047 ns at fast).

The reset climbs trace every partition's rst_n through the buffers and inverters in front of
it, stop on a pin reset from a second net or through an odd number of inverters, and remove
only the traced cells left without loads (seven load_slew buffers on D2K's top, the tree stage's
database byte for byte as before). ``reset-climbs-case`` runs the climbs on a four-partition
netlist: with one reset it removes rst_buf_1, rst_inv_1 and rst_inv_0 and keeps rst_buf_0, and
with a second reset net it stops with "reset climbs: u_chan2/rst_n is reset from copy_n and
u_chan0/rst_n from rst_smp_n".

Releases kept
-------------

``make grade-digest`` rebuilds the grade from the head and compares its GDS with release 1.5's,
whole and by layer. ``make release16`` extracts c97f769 and runs that commit's own make for the
grade and for D2K, then compares all 60 digests (four levels, whole and 14 layer groups each)
with ``release/r16_gds_digest.txt``, which ``make release16-digests`` took from run R18's kept
checkout. Its first run matched 60 of 60 in 8.7 minutes. ``release16-digest-case`` adds a
rebuild whose D2K top differs on Metal3 alone, and a missing digest file, and both must fail.
Releases 1.3 to 1.5 rebuild as before, and all four run in the grade's ``make signoff``.

R19
---

R19 is one ``make signoff`` from a clean checkout of commit f65e6b5, the two products side by
side. D2K's 53 steps all passed, and the grade's 55, in 66 minutes. Both D2K GDS equal P3's byte
for byte, and the partition's equals R18's.

.. code-block:: text

   signoff-mrc_chan      SIGNOFF PASS mrc_chan_g150: 29 passed
   signoff-oronsay_mrc   SIGNOFF PASS oronsay_mrc_g150: 30 passed
   signoff-mrc_chan      SIGNOFF PASS mrc_chan_d2k: 29 passed
   signoff-oronsay_mrc   SIGNOFF PASS oronsay_mrc_d2k: 30 passed
   d2k  figures: synth_cells=16305 cell_area_um2=4.1963e+05 wire_length_um=1.6439e+06 power_mw=58.314
        setup_slack_ns=0.75877 hold_slack_ns=0.10352
   d2k  antenna strict: worst ratio 198.74 against 200 (Ant.b_Metal3), 0 over the standing ratio
   d2k  correlation: PASS  4 tables, 1042 ends, 953 within 0.050 ns, 89 explained
   grade release-digest: PASS  30 of 30 digests equal to release/r15_gds_digest.txt (grade-digest)
   grade release-digest: PASS  30 of 30 digests equal to release/r13_gds_digest.txt (release13, 6.2 min)
   grade release-digest: PASS  30 of 30 digests equal to release/r14_gds_digest.txt (release14, 4.7 min)
   grade release-digest: PASS  30 of 30 digests equal to release/r15_gds_digest.txt (release15, 3.9 min)
   grade release-digest: PASS  60 of 60 digests equal to release/r16_gds_digest.txt (release16, 8.4 min)

The power by group on R19's layouts (``make PRODUCT=d2k power-causes``), against P0:

.. code-block:: text

   group                    partition  top's own P0  top's own R19  block R19  block change
   tree buffers                 1.443         2.848          2.913      8.685        +0.065
   clock gates                  0.043         0.123          0.137      0.308        +0.014
   register clock pins          3.233         2.800          2.377     15.307        -0.423
   register data                2.708         0.904          0.928     11.760        +0.024
   logic                        1.743         0.819          0.799      7.770        -0.020
   repair and port buffers      0.350         0.561          0.600      1.999        +0.039
   SRAMs                        2.469         2.610          2.609     12.485        -0.001
   total                       11.988        10.665         10.362     58.314        -0.303

The top's clock report at the slow corner (``make PRODUCT=d2k clock-report-oronsay_mrc``):

.. code-block:: text

   clock       sinks     min_ns     max_ns  skew_ns  result
   clk_smp      2098      2.234      2.658    0.205  pass
   clk_half      597      2.070      2.571    0.297  pass
   clk_qtr       739      2.294      2.635    0.095  pass
   dec_clk      port      2.395      2.647    0.370  pass
   launch     capture     pairs  skew_ns  worst pair (launch, capture)
   clk_smp    clk_half      400    0.365  u_rstsync.rst_smp_q$_DFFE_PP_/CLK, u_chan1/clk_half pass
   clk_half   clk_smp        36    0.076  u_outbuf/sram_wdata[0][2]$_DFF_PN0_/CLK, u_align/rd_start$_DFF_PN0_/CLK pass
   clk_smp    clk_qtr       937    0.135  u_chan1/clk_smp, u_weight/g_channel[2].quotient[5]$_DFFE_PN0P_/CLK pass
   clk_qtr    clk_smp        98    0.168  u_weight/g_channel[1].channel_weight[4]$_DFF_PN0_/CLK, u_chan1/clk_smp pass
   sign-off clock_skew_ns: 2.432 ns, against 2.400 ns here with the dividers and 0.297 ns without them

The crossing window at the partitions' pins (``make PRODUCT=d2k clock-window``), in ns:

.. code-block:: text

   func, slow   partition  d_smp  d_half  half-smp      w  smp>half  half>smp
                u_chan0    1.519   1.512    -0.007  0.152     0.175     0.158
                u_chan2    1.531   1.517    -0.014  0.152     0.169     0.166
   func, fast   u_chan0    0.636   0.626    -0.009  0.063     0.068     0.073
   widest window 0.175 (func, slow), 0.073 (func, fast), 0.198 (shift, slow), 0.080 (shift, fast),
   against the partition's 0.330 ns

Flat timing (``make PRODUCT=d2k flat-timing``): setup +0.702 ns (clk_smp, func, slow), hold
+0.107 ns (clk_half in func and clk_smp in shift, fast). The port budgets are release 1.6's and
still cover the top's paths (least margin 0.613 ns, the read control into u_chan3). The
farthest register from a free spare flop is 87.9 um in the partition and 82.9 um at the top.
Static drop is 0.13% and 0.10%, DRC and LVS clean.

Flow against sign-off (``make PRODUCT=d2k correlation``): of the 1,042 worst ends, 953 lie within
0.050 ns and 89 are explained (``flow/correlation_explained.txt``). The largest difference,
0.262 ns, is at the top's scan_out[7], whose output delay counts from another reference register
in each timer (explanation 9); on sign-off's extraction the scan outputs still differ by up to
0.248 ns and no register end does by as much (``correlation-extraction``). The one new line
explains the output buffer's ends at the slow corner, 0.046 to 0.059 ns apart on
the flow's extraction and within 0.002 ns on sign-off's.

``signoff run --release`` on R19's layouts, in the working checkout with R19's partition report:
SIGNOFF PASS for mrc_chan_d2k (30 checks) and oronsay_mrc_d2k (31), the lock included.
``make handoff`` in R19's checkout handed off both products, 23 read-back steps each, the largest
port difference 0.0116 ns (D2K's top, shift, fast, fe1_data[5]), and the shifted-budget case
failed its read-back in both products as it must. CI on a clean clone of 1ef6d3d, the
release commit with records after it: ``ci: 38 passed, 0 failed`` in 19.9 minutes.

.. figure:: img/r19_mrc_chan_d2k.png

   D2K's partition, run R19, equal to release 1.6's layout of run R18.

.. figure:: img/r19_oronsay_mrc_d2k.png

   D2K's top, run R19.

P1 and P2 are not kept. Their changes stand in ``runs/attempts/`` as patches on commit 5229555,
which also apply to the release commit: ``git apply runs/attempts/p1_density.patch`` (or
``p2_correlator_region.patch``) and ``make PRODUCT=d2k gds-mrc_chan views-mrc_chan
gds-oronsay_mrc`` rebuild the attempt, and ``signoff run --only power,slack`` on both levels
judges it. P3 is the release.

R20 and R21
-----------

After P4 two commits changed the flow, not the layouts. The top's clock tree and last-diode
stages now keep a net to its layers through ``hold_net_layers``, a procedure in ``tools/``,
so that the layout scripts use OpenROAD's commands alone. The last-diode stage places a
partition pin's diode in the pin's own Metal2 column (top-level layout document, Last diodes):
on P4's top, whose four front-end pins needed diodes, three then joined on Metal2 where none
had, and the fourth's track was taken by other wires, so the stage stopped there.

Both runs are one ``make signoff`` from a clean checkout on a new machine: R20 on f822d77 (the
hook alone, 45.5 minutes) and R21 on 160d86f (both changes, 52.8 minutes). Every step passed in
both, 55 for the grade and 53 for D2K, with SIGNOFF PASS at all four levels. The four GDS of R21
equal R20's byte for byte and those of commit c418bcb, whose code is R19's, rebuilt on the same
machine, and every figure of sign-off's reports equals R19's:

.. code-block:: text

   signoff-mrc_chan      SIGNOFF PASS mrc_chan_g150: 29 passed
   signoff-oronsay_mrc   SIGNOFF PASS oronsay_mrc_g150: 30 passed
   signoff-mrc_chan      SIGNOFF PASS mrc_chan_d2k: 29 passed
   signoff-oronsay_mrc   SIGNOFF PASS oronsay_mrc_d2k: 30 passed
   d2k  mrc_chan_d2k     power_mw=11.988 setup_slack_ns=0.268916 hold_slack_ns=0.120157 synth_cells=6694
   d2k  oronsay_mrc_d2k  power_mw=58.314 setup_slack_ns=0.75877 hold_slack_ns=0.103519 synth_cells=16305
   d2k  correlation: PASS  4 tables, 1042 ends, 953 within 0.050 ns, 89 explained
   d2k  antenna strict: worst ratio 198.74 against 200 (Ant.b_Metal3)
   grade release-digest: PASS  30 of 30 digests equal to release/r15_gds_digest.txt (grade-digest)
   grade release-digest: PASS  30 of 30 digests equal to release/r13_gds_digest.txt (release13, 5.0 min)
   grade release-digest: PASS  30 of 30 digests equal to release/r14_gds_digest.txt (release14, 3.3 min)
   grade release-digest: PASS  30 of 30 digests equal to release/r15_gds_digest.txt (release15, 2.9 min)
   grade release-digest: PASS  60 of 60 digests equal to release/r16_gds_digest.txt (release16, 6.0 min)

``signoff run --release`` on R21's layouts, in the working checkout at 160d86f with R21's build:
SIGNOFF PASS for mrc_chan_d2k (30 checks) and oronsay_mrc_d2k (31), the lock included, with
power 11.988 and 58.314 mW, setup +0.26892 and +0.75877 ns, hold +0.12016 and +0.10352 ns.
``make handoff`` in R21's checkout handed off both products in 17.2 minutes with every view read
back, the largest port difference again 0.0116 ns (D2K's top, shift, fast, fe1_data[5]), and
the shifted-budget case failed its read-back in both products as it must.

Not run or not read
-------------------

- P1 to P3 were judged by sign-off's power and slack alone. Their other checks ran only on the
  kept P3 layouts, in R19.
- The tree settings (the sink clusters' largest span, the distance between buffers, the rule on
  the tree's nets) were tried on the partition's placement in the tree stage alone. Their
  estimates moved the clock group's power by -8% to +4%, within the gap that P1 showed between
  the tree stage and sign-off (its tree wire fell 14% while its tree's power rose 6%), so none
  went to a full layout and no tree attempt stands in the table.
- The top's tree lift of P3 (P17-6) was not traced to its cells.
- P4 was judged by sign-off's power and slack and by the bench runs and the window model above;
  its other checks, coverage and mutants did not run. Its breakdown is summed from sign-off's
  per-instance power, not from ``make power-causes``, whose layouts were not kept. The top's
  tree drop with P4's partition views was not traced to its cells.
