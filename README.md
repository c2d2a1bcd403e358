# Oronsay-MRC

Oronsay-MRC is the four-aperture diversity-combining frame receiver of a free-space optical
ground terminal, in IHP SG13G2. Four telescope channels deliver two soft 8-bit samples per
clk_smp cycle, 6.667 ns in the 150 MHz grade from release 1.4 and 7.5 ns in earlier
releases. The block finds the CCSDS attached sync marker in each channel, aligns the channels
on it, weights each by its maximal-ratio weight and sends four 6-bit LLRs per clk_half cycle to
an LDPC decoder. The top level `oronsay_mrc` holds four copies of the hardened channel
partition `mrc_chan`, each with its two SRAM banks standing upright, and ten SRAMs in all.
Register banks with a frame, event or access enable are clocked through clock gates. Spare
cells stand among the logic at both levels, so that a later fix can be made in metal alone.
From release 1.6 one set of sources builds two products: the grade, which aligns channels
whose delays spread over up to 1,024 symbols (partition 606.24 x 963.90 um), and the long-delay
derivative D2K, which aligns up to 2,048 symbols with larger delay-buffer SRAMs (partition
705.12 x 1,122.66 um).

![Routed top level of the long-delay derivative D2K, run R22](runs/img/r22_oronsay_mrc_d2k.png)

## Release 1.8

Release 1.8 is commit fba91d4. It mends four faults of release 1.7's RTL, two of which lost or
corrupted data, in both products, and lays out both products again:

- A false lock of the first channel to lock, on a marker pattern in the payload, left the other
  channels paired on different transmitted frames for as long as any channel stayed in lock.
  The alignment controller now keeps a pairing centre, which the next accepted marker of a
  channel in lock sets again once the channel that set it has been out of lock (specification,
  Alignment controller, Pairing).
- In the grade, the end of a false lock of the latest channel could lower the read offset by more
  than about 1,076 symbols, hold the next decision back and start its read late, which cut a block
  at the decoder port. The grade now has D2K's rule, so a held-back decision drops its frame and
  every frame read is decided on time, with a weight latency of 185 or 186 clk_smp cycles.
- Status reads during rst_n returned the reset state. No status copy now starts while the sample
  logic is in reset or on the first edge after it, so reads return the last whole copy with
  STATUS bit 0 set, as the specification says.
- In every zero-delay simulation, clk_qtr and clk_half registers took values launched on their own
  edge, one divided cycle earlier than the chip. ws_valid and wc_valid now rise between clk_qtr
  edges, and SMOOTH, weight hold and QSHIFT reach the divided clocks through a copy that changes
  only between clk_half edges, so simulation and chip take every event and commit on the same
  edge.

The specification follows the mends, with seven corrections and additions of a reading of it
(the held-back decision's latency, the cost of a changed DELAYn, acquisition at one lag, the
decision cycle, the cycle of THRESH, hclk stopping, the staging read). Each mend has a test that
fails on release 1.7's RTL and passes on this one: new cases of both testbenches (false_lock_first,
false_lock_latest, hold_edge and their D2K copies), the grade's in `make bench-extra`, and a
testbench of status reads during rst_n (`make status-reset`). A further grade case, held_stop,
catches a mutant of the held-back logic. The new layouts brought up a
TopMetal1 strap that D2K's partition abstract did not show, now an obstruction with a check of its
own (`make abstract-straps`). Both outlines stay release 1.6's, and the grade's top now takes the
partitions' reset over climbs, as D2K's does. The grade's GDS are no longer release 1.5's.

Run R22 of `runs/runs.rst`, one `make signoff` from a clean checkout of commit fba91d4 with both
products side by side, gave SIGNOFF PASS for `mrc_chan_g150` (30 checks), `oronsay_mrc_g150`
(31), `mrc_chan_d2k` (30) and `oronsay_mrc_d2k` (31), passed every own check and failing case of
both products and rebuilt releases 1.3 to 1.6 from their release commits with their digests (58
steps of the grade and 55 of D2K, every one passed). Its four GDS equal those on which the
figures were recorded. On layouts byte for byte R22's, `signoff run --release` gave SIGNOFF PASS
at all four levels (30, 31, 30 and 31 checks, lock included, in the working checkout), and
`make handoff` in R22's checkout handed off both products with every view read back (13 read-back
lines each, largest port difference 0.023 ns, the shifted-budget case failing its read-back in
both). Later commits change only documents and records. The run record is
`runs/r22_release_1_8.rst`.

### Targets of release 1.8, beside release 1.7

Figures come from run R22 and the project's own reports on its layouts; release 1.7's are run
R19's. Slack is with extracted parasitics, 5% derates and the specification's uncertainty, setup
at the slow corner (1.08 V, 125 C) and hold at the fast one (1.32 V, -40 C).

| Target | Bound | Grade release 1.7 (R19, = release 1.5) | Grade release 1.8 (R22) | D2K release 1.7 (R19) | D2K release 1.8 (R22) | Source |
|---|---|---|---|---|---|---|
| Workload power, block, on at least the grade's work | at most 55.9 mW | 52.47 mW | 52.49 mW (partition 10.54 mW, top's own 10.33 mW) | 58.31 mW, missed by 2.41 mW | **58.42 mW, missed by 2.52 mW** (partition 11.99 mW, top's own 10.47 mW) | sign-off power, power causes |
| Work of the workload, whole run | at least the grade's | cw_valid 71.3%, reads 35.7% | 71.3%, 35.7% | 72.3%, 36.1% | 72.3%, 36.1% | workload-duty |
| Energy per LLR, delivered (at 300 million a second) | | 245.3 pJ (174.9 pJ) | 245.4 pJ (175.0 pJ) | 269.1 pJ (194.4 pJ) | 269.6 pJ (194.7 pJ) | sign-off workload energy |
| Sign-off | SIGNOFF PASS at both levels, `signoff run --release` passing, lock passing | PASS, PASS | **PASS, PASS; --release PASS at both levels** | PASS, PASS; --release PASS | **PASS, PASS; --release PASS at both levels** | sign-off |
| Function | both testbenches pass on RTL, synthesized and final netlists of both levels at 6.667 ns | locked bench, 12 runs on all three | locked bench, 12 runs on all three; 4 more runs on the RTL (`make bench-extra`); status reads during rst_n | D2K bench, 12 runs on all three | D2K bench, 12 runs on all three, two with the new cases | sign-off bench, gatesim, bench-extra, status-reset |
| Weight latency | at most 64 clk_qtr cycles | 47 | 47 (185 or 186 clk_smp cycles for every frame read) | 47 | 47 | sign-off bench |
| Coverage | 90% of lines and branches at both levels | 99.2% and 98.6% (top), 100% (partition) | 99.31% and 98.70% (top), 100% (partition) | 99.64% and 99.54% (top), 100% | 99.66% and 99.57% (top), 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control, at each level | 28 of 30, 18 of 20 (top) | 26 of 30, 18 of 20 (top), 27 of 30, 16 of 20 (partition) | 29 of 30, 18 of 20 at both levels | 29 of 30, 18 of 20 at both levels | sign-off mutants |
| Setup, both modes, slow | at least 0, both levels and flat | +0.742 (top), +0.532 ns (partition), flat +0.708 | +0.624 (top), +0.532 ns (partition), flat +0.550 | +0.759 (top), +0.269 ns (partition), flat +0.702 | +0.580 (top), +0.269 ns (partition), flat +0.513 | sign-off slack, flat-timing |
| Hold, both modes, fast | at least +0.10 ns at each level and flat | +0.102 (top), +0.126 ns (partition), flat +0.103 | +0.108 (top), +0.126 ns (partition), flat +0.110 | +0.104 (top), +0.120 ns (partition), flat +0.107 | +0.106 (top), +0.120 ns (partition), flat +0.106 | sign-off slack, flat-timing |
| Insertion, skew, slow | at most 5.1 ns; at most 0.6 ns within each clock and at crossing registers | 2.391 ns; 0.224 ns, crossings 0.190 ns | 2.619 ns at the latest register; 0.309 ns (clk_smp), crossings at most 0.231 ns | 2.658 ns; 0.297 ns (clk_half), crossings at most 0.365 ns | 2.580 ns at the latest register (2.676 ns at dec_clk); 0.430 ns (clk_half), 0.521 ns at dec_clk, crossings at most 0.269 ns | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners, window from this release's trees | 0.022 to 0.028 ns slow; widest 0.198 of 0.33 ns | within 0.029 ns (func, slow), 0.015 ns (func, fast); widest 0.210 of 0.33 ns | within 0.014 ns (slow), 0.010 ns (fast); widest 0.198 of 0.33 ns | within 0.012 ns (func, slow), 0.002 ns (func, fast), 0.094 ns in shift at the slow corner; widest 0.229 of 0.33 ns | clock-window |
| Partition port budgets | not loosened; `make port-budgets` passing | pass, least margin 0.517 ns | release 1.4's, pass, least margin 0.053 ns (cw_data) | D2K's release 1.6 budgets, pass, least margin 0.613 ns | D2K's release 1.6 budgets, pass, least margin 0.479 ns (read control) | port-budgets |
| Flow against sign-off | 20 worst ends of each clock within 0.05 ns or explained, each level and corner | 992 of 1,042, 50 explained | 985 of 1,042, 57 explained | 953 of 1,042, 89 explained | 988 of 1,042, 54 explained | correlation |
| Spares | every register within 100 um of a free spare flop | 89.6 um (partition), 92.0 um (top) | 89.6 um (partition), 92.0 um (top, 50 groups) | 87.9 um, 82.9 um | 87.9 um (partition), 88.4 um (top) | spare report |
| Static IR drop | 1.5% per level | 0.11% and 0.09% | 0.11% and 0.10% | 0.13% and 0.10% | 0.13% and 0.11% | sign-off ir |
| Antenna | sign-off clean, strict ratio up to 220 may stand | clean, 197.23 | clean, 198.21 | clean, 198.74 | clean, 198.74 | sign-off antenna, antenna-strict |
| DRC and LVS | clean, no waiver | clean | clean | clean | clean | sign-off drc, lvs |
| Cells, synthesized | at most 16,000 (partition) and 38,000 (top) | 6,642 and 14,932 | 6,642 and 15,829 | 6,694 and 16,305 | 6,694 and 17,542 | sign-off size |
| Outline | release 1.6's | 584,355 and 3,359,739 um2 | 584,355 and 3,359,739 um2 | 791,610 and 4,281,403 um2 | 791,610 and 4,281,403 um2 | sign-off goals |

### Release note of release 1.8

Closed in release 1.8:

- The four faults above, each with its test, and the crossing reason of st_hold into status_regs,
  which now states what the RTL does and which a_st_hold_stable checks through rst_n.
- Seven corrections of the specification, and the documents follow the mends.
- The partition's abstract shows every TopMetal1 strap, as a supply pin or an obstruction, with
  `make abstract-straps` and its failing case.
- The partition's clk_half checks arm only in a reset long enough to clear the dividers, so a
  random power-up state of the top's synchronisers no longer fires them in gate simulation.

Open:

- **D2K's workload power misses its bound: 58.42 mW against 55.9 mW**, 0.11 mW more than release
  1.7 from the mends' cells in the top. The causes are those of release 1.7.
- The pairing centre moves only once the channel that set it has been out of lock. A false lock
  that lasts, on a pattern at one offset in every frame, keeps the wrong centre, and a marker that
  sets the centre again and is itself false moves the centre to it.
- The grade's new runs are outside sign-off's mutant draw and gate simulations, which take at most
  the twelve runs of `design.json`. Two survivors of the grade's draw in the held-back logic are
  caught by `make bench-extra` alone, and neither the synthesized nor the final netlist runs it.
- The status read testbench probes frame_tick and the register block's inputs, so it runs on the
  RTL alone, at hclk periods of 20, 20.4 and 50 ns, where the constraints time 20 ns.
- The reference model tests both conditions of a new centre in the cycle in which the marker
  matches, where the RTL tests the second in its pairing cycle. hold_edge's write one edge early
  was placed only at other hclk periods, outside the repository.
- The pairing centre lengthens the pairing stage's paths: setup at the top fell from +0.742 to
  +0.624 ns in the grade and from +0.759 to +0.580 ns in D2K, and the grade's least port budget
  margin from 0.517 to 0.053 ns (cw_data into the combiner).
- `make grade-digest` compares the grade's GDS with release 1.5's and passes only at commit
  7294cc0. The GDS digests of releases 1.7 and 1.8 are not committed as files.
- Items of release 1.7 that stand: the last-diode stage's column search finds a free site, not a
  free track; the strict-deck diode at marker_pos[27] SCD joins on Metal3 on D2K; the reset climbs'
  odd-inverter stop has no case; the top tree changes of P3 and P4 were not traced to their cells;
  the opens of releases 1.6 and 1.5.
- The integration notes give the clock figures of run R12; the hand-off's latency reports carry
  R22's.

## Release 1.7

Release 1.7 is commit f65e6b5. It judges D2K's workload power on at least the grade's work and
recovers what it could at its causes. D2K's workload case now runs fifteen frames, so that over
the whole run that sign-off's power reads the weighted words are valid on 72.3% of the clk_half
cycles and the least-read delay-buffer bank reads on 36.1% of the clk_smp cycles, against the
grade's 71.3% and 35.7% (`make PRODUCT=d2k workload-duty`, testbench document, Workload of
sign-off's power). On that work release 1.6's layouts take 58.62 mW, 2.72 mW over the bound.
Three attempts at the causes that the breakdown names followed: a denser partition placement, the
correlator held beside the bank column near its input, and clock gates on five idle banks of
D2K's top. Only the gates lowered the power, and release 1.7 keeps them: 58.31 mW, **2.41 mW
over the bound of 55.9 mW**, which this release misses. The bound leaves 3.43 mW above the
grade's figure, and two causes take more than that on their own: the 512-word banks' access
energy (2.28 mW for the block at equal accesses) and the correlators' data and logic, whose
input runs on 72.9% of the cycles against the grade's 60.8% (2.70 mW). The grade is release 1.5's, its netlists and GDS byte for byte, and D2K's function, clocks, limits
and outline are release 1.6's. No margin was given away.

The gates clock the alignment controller's pair_max and latest on the two edges after a
decision, its event slot on the frame slots' gate, and the output buffer's hold word and capture
words on their load and read, in D2K alone (specification, Clock gates). A reading outside the
change worked thirteen cases through it before its first layout (design review, Idle clocking of
D2K's top). The release also mends two weaknesses of D2K's flow. The last-diode stage holds a
partition pin's net to Metal1 and Metal2 only where the diode would join above Metal2, checks
every join and times the result in both modes at both corners. The reset climbs trace every
partition's reset pin and stop on a second reset net. `make release16` rebuilds release 1.6's
two products from c97f769 and compares all 60 digests with run R18's.

Run R19 of `runs/runs.rst`, a `make signoff` from a clean checkout of commit f65e6b5 with both
products side by side, gave SIGNOFF PASS for `mrc_chan_g150` (29 checks), `oronsay_mrc_g150`
(30), `mrc_chan_d2k` (29) and `oronsay_mrc_d2k` (30), passed every own check and failing case of
both products, found the grade's GDS digests, whole and by layer, equal to release 1.5's, and
rebuilt releases 1.3 to 1.6 from their release commits with their digests (55 steps of the
grade and 53 of D2K, every one passed, 66 minutes). On R19's layouts `signoff run --release` gave SIGNOFF PASS at
both D2K levels (30 and 31 checks, lock included, in the working checkout with R19's partition
report), and `make handoff` in R19's checkout handed off both products with every view read back
(23 read-back steps each, and the shifted-budget case failing its read-back in both).
`signoff/pending` is empty. Two later commits change the flow and not the layouts: the top's
stages keep a net to its layers through a procedure in `tools/`, and the last-diode stage places
a partition pin's diode in the pin's own Metal2 column. Run R21, one `make signoff` from a clean
checkout of commit 160d86f on a new machine, passed every step (55 and 53, 52.8 minutes) with
SIGNOFF PASS at all four levels, all four GDS equal to those of R19's code rebuilt there and
every sign-off figure equal to R19's; `signoff run --release` passed at both D2K levels on R21's
layouts (30 and 31 checks) and `make handoff` in R21's checkout handed off both products with
every view read back. Later commits change only documents and records. The run record is
`runs/r19_release_1_7.rst`.

### Targets of release 1.7, D2K beside release 1.6 and the grade

Figures come from run R19 and the project's own reports on its layouts. The grade's column is
the grade built in R19, whose GDS are release 1.5's. Slack is with extracted parasitics, 5%
derates and the specification's uncertainty, setup at the slow corner (1.08 V, 125 C) and hold
at the fast one (1.32 V, -40 C).

| Target | Bound | Grade (R19, = release 1.5) | D2K release 1.6 (R18) | D2K release 1.7 (R19) | Source |
|---|---|---|---|---|---|
| Workload power, block, on at least the grade's work | at most 55.9 mW | 52.47 mW | 55.42 mW on its own ten-frame workload; 58.62 mW on the fifteen-frame one | **58.31 mW, missed by 2.41 mW** (partition 11.99 mW, top's own 10.36 mW) | sign-off power, power causes |
| Work of the workload, whole run | at least the grade's | cw_valid 71.3%, reads 35.7% | 64.7%, 32.4% | 72.3%, 36.1% | workload-duty |
| Energy per LLR, delivered (at 300 million a second) | | 245.3 pJ (174.9 pJ) | 285.4 pJ (184.7 pJ) | 269.1 pJ (194.4 pJ) | sign-off workload energy |
| Sign-off | SIGNOFF PASS at both levels, `signoff run --release` passing, lock passing | PASS, PASS (--release in run R15) | PASS, PASS; --release PASS | **PASS, PASS; --release PASS at both levels** (R19's layouts) | sign-off |
| Function | both locked benches pass on RTL, synthesized and final netlists of both levels at 6.667 ns | locked bench, 12 runs on all three | D2K bench, 12 runs on all three | D2K bench, 12 runs on all three | sign-off bench, gatesim |
| Coverage | 90% of lines and branches at both levels | 99.2% and 98.6% (top), 100% (partition) | 99.6% and 99.5% (top), 100% (partition) | 99.64% and 99.54% (top), 100% and 100% (partition) | sign-off coverage |
| Mutants, in CI on the changed RTL | 26 of 30, 14 of 20 in control, at each level | 28 of 30, 18 of 20 (top) | 29 of 30, 18 of 20 at both levels | 29 of 30, 18 of 20 at both levels | sign-off mutants |
| Setup, both modes, slow | at least 0, both levels and flat | +0.742 (top), +0.532 ns (partition), flat +0.708 | +0.809 (top), +0.269 ns (partition), flat +0.675 | +0.759 (top), +0.269 ns (partition), flat +0.702 | sign-off slack, flat-timing |
| Hold, both modes, fast | at least +0.10 ns at each level and flat | +0.102 (top), +0.126 ns (partition), flat +0.103 | +0.103 (top), +0.120 ns (partition), flat +0.105 | +0.104 (top), +0.120 ns (partition), flat +0.107 | sign-off slack, flat-timing |
| Insertion, skew, slow | at most 5.1 ns; at most 0.6 ns within each clock and at crossing registers | 2.391 ns; 0.224 ns, crossings 0.190 ns | 2.393 ns at the latest register (2.488 ns at dec_clk); 0.365 ns (clk_half), crossings at most 0.276 ns | 2.658 ns at the latest register (2.647 ns at dec_clk); 0.297 ns (clk_half), crossings at most 0.365 ns | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners, window from this release's trees | 0.022 to 0.028 ns slow; widest 0.198 of 0.33 ns | within 0.022 ns (slow), 0.006 ns (fast); widest 0.181 ns | within 0.014 ns (slow), 0.010 ns (fast); widest 0.198 of 0.33 ns | clock-window |
| Partition port budgets | derived from this release's top paths, not loosened; `make port-budgets` passing | pass, least margin 0.517 ns | pass, least margin 0.559 ns | D2K's release 1.6 budgets, pass, least margin 0.613 ns (read control) | port-budgets |
| Flow against sign-off | 20 worst ends of each clock within 0.05 ns or explained, each level and corner | 992 of 1,042, 50 explained | 972 of 1,042, 70 explained | 953 of 1,042, 89 explained, largest 0.262 ns | correlation |
| Spares | every register within 100 um of a free spare flop | 89.6 um (partition), 92.0 um (top) | 87.9 um, 89.9 um | 87.9 um (partition), 82.9 um (top) | spare report |
| Static IR drop | 1.5% per level | 0.11% and 0.09% | 0.13% and 0.09% | 0.13% (partition) and 0.10% (top) | sign-off ir |
| Antenna | sign-off clean, strict ratio up to 220 may stand | clean, 197.23 | clean, 199.58 | clean, 198.74 | sign-off antenna, antenna-strict |
| DRC and LVS | clean, no waiver | clean | clean | clean | sign-off drc, lvs |
| Cells, synthesized | at most 16,000 (partition) and 38,000 (top) | 6,642 and 14,932 | 6,694 and 16,365 | 6,694 and 16,305 | sign-off size |
| Outline | release 1.6's | 584,355 and 3,359,739 um2 | 791,610 and 4,281,403 um2 | 791,610 and 4,281,403 um2 | sign-off goals |

### Release note of release 1.7

Closed in release 1.7:

- D2K's workload on at least the grade's work, with both products' duties measured from the
  dumps and compared by `make PRODUCT=d2k workload-duty` (its failing case holds the grade to
  D2K's duties); energy per delivered LLR beside the nominal figure.
- D2K's power on that work broken down against release 1.5 (P0), three attempts at named causes,
  each judged by sign-off's power and slack on routed layouts of both levels (P1 to P3), and the
  best kept: the clock gates on five idle banks of D2K's top, with their review (P17-1 to P17-13)
  and the specification's rule for banks loaded from registers that change on an event.
- The last-diode stage times its result in both modes at both corners and holds only nets whose
  diode would join a partition pin above Metal2 (`diode-timing-case`, `diode-join-case`); the
  reset climbs trace each partition's reset pin, stop on a second reset net and remove only
  traced cells left without loads (`reset-climbs-case`).
- `make release16` with release 1.6's 60 digests from run R18's GDS and its failing case; the
  grade's GDS equal release 1.5's in `make grade-digest`; releases 1.3 to 1.5 rebuilt in the
  grade's `make signoff`.
- A fourth attempt after R19 (P4), the correlator's window in gated slots, judged on routed
  layouts of both levels and not kept (block 59.68 mW), with its patch and window model in
  `runs/attempts/`.
- The layout scripts use OpenROAD's commands alone, the per-net layer range coming from the hook
  in `tools/`; a partition pin's diode is placed in the pin's own column (run R21).

Open:

- **D2K's workload power misses its bound on the grade's work: 58.31 mW against 55.9 mW.** The
  two placement attempts raised it (59.10 and 61.10 mW, the trees growing where the cells
  moved), and the gates took 0.30 mW off. What remains is the 512-word banks' access energy and
  the correlators' activity. A later attempt (P4) kept the correlator's window in gated slots: its
  registers fell 1.52 mW a partition and its logic rose 2.10 mW, the block 59.68 mW, not kept.
- The gates' clock subtrees made the top's tree later by about 0.25 ns at the clock tree stage
  and its power 0.07 mW higher (review P17-6), not traced to its cells. Insertion at the latest
  register rose from 2.393 to 2.658 ns and crossing skew from 0.276 to 0.365 ns, within their
  bounds.
- No partition pin needs a diode on D2K's layout, so the last-diode stage's partition path ran
  only in a trial with five forced pins and in P4. In P4 all four diodes joined on Metal3, held
  or not; with the diodes placed in the pins' columns since, three join on Metal2 and one, whose
  track is taken by other wires, on Metal4, and the stage stops there; the strict-deck diode at
  u_align's marker_pos[27] SCD joins on Metal3 on D2K and is not held to the partition pins' Metal2 rule;
  the reset climbs' stop on an odd number of inverters has no case of its own.
- Items of release 1.6 that stand: D2K's
  scan test limits (one entry point per run, rst_n not at its minimum length, no hresetn after
  scan, the partitions as RTL in sign-off's top run, RTL assertions without a scan guard); the
  flat hold round mends only top ends; the grade's release 1.5 opens (flow capacitance about 5%
  over sign-off's, thin top hold, glitch power out, spares about 3.5%, one SDC for both corners,
  router antenna count, clock_skew_ns counting the dividers, DRC without the extra rules at the
  top and no fill, IR fed at every TopMetal2 strap); at D2K's top sign-off's clock_skew_ns reads
  2.432 ns with the dividers counted, against 0.297 ns without them.

## Release 1.6

Release 1.6 is commit c97f769. It adds the long-delay derivative D2K (levels `oronsay_mrc_d2k`
and `mrc_chan_d2k`) to the 150 MHz grade, which stays as released. D2K's delay buffer is two
RM_IHPSG13_2P_512x32_c2_bm_bist per partition, a ring of 4,096 symbols; the alignment counts
symbol indices modulo 4,096 (12-bit mk_ and rd_ ports, DELAYn and MARKERn fields), keeps three
frame slots since the earliest channel runs up to two frames ahead of the latest, marks a
channel late from a marker of either of the two frames before the pending one (design review
D2K-2), and drops the frame of a decision that the decision spacing holds back, so that no read
starts late or cuts a block (D2K-1). Clocks, modes, ports, uncertainty and the grade's limits
are unchanged, and no margin was given away. The define `MRC_D2K` selects D2K's parameters in
`rtl/mrc_pkg.sv`; with it unset both grade netlists are byte for byte those before the change.
`make PRODUCT=d2k` builds D2K into `build/d2k/` with the grade's recipes and D2K's settings.
The specification's section Long-delay derivative (D2K) and the interface specification's
section Derivative D2K give the rules, the design review's section of that name the worked
cases, and `tb/oronsay_mrc_d2k_tb.sv` is D2K's testbench, a copy of the locked one changed where
the derivative calls for it (testbench document, D2K testbench).

The first cut of release 1.6, commit 14d96ed with run R16, missed D2K's flat hold by 2 ps
(+0.098 ns). This cut adds a flat hold round to the top's layout, which mends that end and
leaves the grade's layout as it was, makes the flat timing check fail under the hold target,
adds D2K's test of scan entered mid-frame, and tightens the checks that a second reading of
D2K's flow found weak (run record `runs/r18_release_1_6.rst`).

Run R18 of `runs/runs.rst`, a `make signoff` from a clean checkout of commit c97f769 with both
products side by side, gave SIGNOFF PASS for `mrc_chan_g150` (29 checks), `oronsay_mrc_g150`
(30), `mrc_chan_d2k` (29) and `oronsay_mrc_d2k` (30), passed every own check and failing case of
both products, found the grade's GDS digests, whole and by layer, equal to release 1.5's, and
rebuilt releases 1.3, 1.4 and 1.5 from their release commits with their digests (53 steps of the
grade and 48 of D2K, every one passed, 71 minutes). On R18's layouts `signoff run --release`
gave SIGNOFF PASS at both D2K levels (30 and 31 checks, in the working checkout), and `make handoff` handed off both products with every view read back (23 read-back
steps for each product, and the shifted-budget case failing its read-back in both).
`signoff/pending` is empty. Later commits of release 1.6 changed only documents and records.
Release 1.7 adds `make release16`, which rebuilds both products from c97f769 and compares the
GDS digests of their four levels, whole and by layer, with run R18's
(`release/r16_gds_digest.txt`).

### Targets of D2K, beside the grade

Figures come from run R18 and the project's own reports on its layouts. The grade's column is
the grade built in R18, whose GDS are release 1.5's and whose sign-off figures equal run R15's.
Slack is with extracted parasitics, 5% derates and the specification's uncertainty, setup at
the slow corner (1.08 V, 125 C) and hold at the fast one (1.32 V, -40 C).

| Target | Bound | Grade (R18, = release 1.5) | D2K (R18) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, `signoff run --release` passing | PASS, PASS (--release in run R15) | **PASS, PASS; --release PASS at both levels** (R18's layouts) | sign-off |
| Function | its bench passes on RTL, synthesized and final netlists of both levels at 6.667 ns | locked bench, 12 runs on all three | D2K bench, 12 runs on all three (the scan test among them) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches at both levels | 99.2% and 98.6% (top), 100% (partition) | 99.6% and 99.5% (top), 100% and 100% (partition) | sign-off coverage |
| Mutants, in CI on the derivative's RTL | 26 of 30, 14 of 20 in control, at each level | 28 of 30, 18 of 20 (top); 27 of 30, 16 of 20 (partition) | 29 of 30, 18 of 20 at both levels | sign-off mutants |
| LLR throughput, weight latency | 4,000 per 1,000 clk_half cycles, at most 64 clk_qtr cycles | 4,000, 47 | 4,000, 47 | testbench |
| Setup, both modes, slow | at least 0, both levels and flat | +0.742 (top), +0.532 ns (partition), flat +0.708 | +0.809 (top), +0.269 ns (partition), flat +0.675 | sign-off slack, flat-timing |
| Hold, both modes, fast | at least +0.10 ns at each level and flat | +0.102 (top), +0.126 ns (partition), flat +0.103 | +0.103 (top), +0.120 ns (partition), flat +0.105 (hclk; +0.098 in R16, mended by the flat hold round) | sign-off slack, flat-timing |
| Insertion, skew, slow | at most 5.1 ns; at most 0.6 ns within each clock and at crossing registers | 2.391 ns (2.421 at dec_clk); 0.224 ns, crossings 0.190 ns | 2.393 ns at the latest register, 2.488 ns at the dec_clk pin; 0.365 ns (clk_half), crossings at most 0.276 ns | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners, window derived from this product's trees | 0.022 to 0.028 ns slow; window 0.33 ns, widest 0.198 ns | clk_half against clk_smp within 0.022 ns (slow) and 0.006 ns (fast); widest window 0.181 ns against the partition's 0.33 ns | clock-window |
| Partition port budgets | derived from this product's top paths, `make port-budgets` passing | release 1.4's; pass, least margin 0.517 ns | D2K's own (3.8, 4.05, 6.65 ns where its shares need more); pass, least margin 0.559 ns (read control) | port-budgets |
| Weight path to the farthest partition | end to end, one clk_smp cycle | +2.023 ns to u_chan3 (slow, flat) | +1.846 ns to u_chan3 (slow, flat), load enable +3.104 ns | weight-path |
| Flow against sign-off | 20 worst ends of each clock within 0.05 ns or explained, each level and corner | 992 of 1,042, 50 explained | 972 of 1,042 within 0.05 ns, 70 explained, largest 0.165 ns | correlation |
| Spares | every register within 100 um of a free spare flop | 89.6 um (partition), 92.0 um (top) | 87.9 um (partition), 89.9 um (top) | spare report |
| Outline | tall partitions near 1.6:1 at 54%, channels at most 40 um, within the locked die goals | 584,355 and 3,359,739 um2 | 705.12 x 1,122.66 um (791,610 um2, goal 820,000), 1.603:1 at 53.9%; 2,949.60 x 1,451.52 um (4,281,403 um2, goal 4,400,000), channels 39.84 um | sign-off goals, floorplan check |
| Static IR drop | 1.5% per level | 0.11% and 0.09% | 0.13% (partition) and 0.09% (top) | sign-off ir |
| Antenna | sign-off clean, strict ratio up to 220 may stand | clean, 197.23 | clean, 199.58 | sign-off antenna, antenna-strict |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Cells, synthesized | at most 16,000 (partition) and 38,000 (top) | 6,642 and 14,932 | 6,694 and 16,365 | sign-off size |
| Workload power, block | at most 55.9 mW | 52.47 mW, 174.9 pJ/LLR | **55.42 mW, 184.7 pJ/LLR** (partition 11.31 mW, top's own 10.18 mW), on D2K's own workload | sign-off power, power causes |

The outline derivation, the review cases, the closure runs D1 to D4 and what limited each, the
power breakdown against release 1.5, the clock and crossing-window reports, the correlation
table and the layout pictures of both D2K levels are in the run record
`runs/r16_release_1_6.rst` (with `runs/d1_d4_d2k.rst`), the whole power breakdown in
`runs/power/d2k_causes.txt`. The flat hold round, the checks tightened after the second reading,
the scan test and runs R17 and R18, with D2K's own checks of R16 and R18 side by side, are in
`runs/r18_release_1_6.rst`.

### Release note of release 1.6

Closed in release 1.6:

- The derivative section of the specification and the interface specification, the model's
  derivative (`Config(product='d2k')`) with 44 D2K cases across the wider spread, and a review
  of the section by a reader outside the plan (D2K-R1 to D2K-R16, with D2K-1 and D2K-2 of the
  plan), each row with the case or run that covers it.
- One set of parameterized units for both products (`mrc_pkg`, one bank wrapper `mrc_sram_2p`
  for both macros); the locked bench passes unchanged on the grade's RTL, synthesized and final
  netlists, and the grade's GDS equal release 1.5's (`make grade-digest` in `make signoff`).
- The D2K testbench, with every difference from the locked bench listed against the section
  that calls for it, its cases (spreads 1,025 to 2,048 and beyond, a late joiner at the full
  spread, the index wrap during a read, DELAYn at 4,095, D2K-1 fades at 1,044, 1,046, 1,100 and
  2,048, D2K-2 each channel locking first and the relock at 2,048), a check that each marker
  event is reported once (`make d2k-bench-case-repeated-event` fails a correlator that repeats
  one), a check of every block's weight-load cycle, and a failing case for the held-back drop
  (`make d2k-bench-case-no-held-drop`); it runs at both CORR_LAGS values and prints both FIGURE
  lines. The grade's surviving mutant 104 (select_valid stuck at 1) is now caught by D2K's bench.
- D2K's outline from the rule, bank grids, pins and trunk for the new shape; port budgets
  derived from D2K's own tops; the partitions' reset on climbs of its own; 56 spare groups at
  the top; D2K's workload power with the breakdown against release 1.5 (`make PRODUCT=d2k
  power-causes`).
- `make release15` with release 1.5's digests from run R15's GDS and its failing case;
  releases 1.3 and 1.4 stay rebuildable; the correlation explanations quote run R15's figures.
- `make signoff` and `make handoff` serve both products; CI runs D2K's function checks at both
  levels, and D2K's placed partition's equivalence and early sign-off of both levels.
- In this cut: D2K's flat hold (+0.098 ns in R16) mended by the top's flat hold round, which
  gives each top end that flat timing reads under 0.1 ns a delay cell (one on D2K, none on the
  grade); `make flat-timing` fails on hold under +0.10 ns and reads the recovery and removal
  checks, with its failing case; the hand-off read-back compares each port's slack, so D2K's
  shifted-budget case fails its read-back as it must, and `make handoff` runs it; the
  port-budgets case takes each product's own constraints; D2K's test `scan_mid_frame` with its
  failing case `make PRODUCT=d2k d2k-bench-case-scan-no-reset`; the interface names the bus
  side's registers after scan; a second reading of D2K's flow changes, with its findings and
  what was done (run record of R18).

Open:

- D2K's power meets the bound by 0.48 mW on D2K's own workload (channels at 0 to 1,500 symbols,
  lower output duty than the grade's workload); at the grade's access and output duty the
  tables give about 56.1 mW, over the bound. No power attempt was made.
- The grade's open items of release 1.5 stand (flow capacitance about 5% over sign-off's, thin
  top hold, glitch power out, spares about 3.5%, one SDC for both corners, router antenna
  count, clock_skew_ns counting the dividers, DRC without the extra rules at the top and no
  fill, IR fed at every TopMetal2 strap); at D2K's top sign-off's clock_skew_ns reads 2.189 ns
  with the dividers counted, against 0.365 ns without them.
- From the second reading of D2K's flow: the last-diode stage holds a whole top net to Metal1
  and Metal2 after every timing repair and reads no timing after it (it found no pin on D4 or
  R18; the cause is the partition's own Metal2 wire behind some fe_data pins); the reset climbs
  trace u_chan0's rst_n alone and remove any driver left without loads (safe with the one
  reset net).
- D2K's scan test covers one entry point per run, rst_n held about 80 cycles while the
  registers are written rather than at its minimum length, and no hresetn after scan; in
  sign-off's top-level run the partitions are RTL, so the top's chains shift zeros from them.
  Several RTL assertions have no scan-mode guard, and the test switches the assertions off
  from scan entry until rst_n has been low for 10 cycles.
- The flat hold round mends only the top's own ends; an end inside a partition would need the
  partition's layout changed (none exists).

## Release 1.5

Release 1.5 is commit 4816e0f, the 150 MHz grade of release 1.4 with its workload power
recovered. Release 1.4 met every target of the grade but the power, 56.80 mW against 55.9 mW;
release 1.5 gives 52.47 mW, so the energy per LLR is 174.9 pJ against release 1.3's 186.4 pJ
and release 1.4's 189.3 pJ. The breakdown of release 1.4's power by unit and group (`make
power-causes`) put the excess in the partitions' clock trees, which were built sharper than
sign-off asks, and showed two register banks clocked on every edge but read rarely. The
partition's tree now aims at a slew taken from sign-off's limit, the correlator's select fields
and the delay buffer's pos_smp load through clock gates of their own (no cycle or output moves,
the locked testbench passes unchanged), and the partition's hold repairs keep 0.14 ns. The
function, clocks, limits and outlines are release 1.4's, and no margin was given away.

Run R15 of `runs/runs.rst`, a `make signoff` from a clean checkout of commit 4816e0f, gave
SIGNOFF PASS for `mrc_chan_g150` (29 checks) and `oronsay_mrc_g150` (30 checks), passed every
own check and failing case, and rebuilt releases 1.3 and 1.4 from their release commits with all
their GDS digests equal to runs R13's and R14's (48 of 48 steps, 62 minutes).
In the same checkout `signoff run --release` gave SIGNOFF PASS at both levels, and `make
handoff` handed off both levels and passed its 23 read-back steps. `signoff/pending` is empty.
Later commits change only documents and records, bring the correlation explanations' figures to
run R15 and add `make release15`, which rebuilds release 1.5 from 4816e0f and compares both
levels' GDS digests, whole and by layer, with run R15's (`release/r15_gds_digest.txt`). Its
first rebuild matched all 30 digests.

### Targets of release 1.5

Figures come from run R15 and the project's own reports on the same layouts, with release
1.4's run R14 as the baseline. Slack is with extracted parasitics, 5% derates and the
specification's uncertainty, setup at the slow corner (1.08 V, 125 C) and hold at the fast one
(1.32 V, -40 C).

| Target | Bound | Release 1.4 (R14) | Release 1.5 (R15) | Source |
|---|---|---|---|---|
| Workload power, block | at most 55.9 mW, energy per LLR at most release 1.3's (186.4 pJ) | 56.80 mW, 189.3 pJ, missed by 1.6% | **52.47 mW, 174.9 pJ** (partition 10.54 mW, top's own 10.32 mW) | sign-off power, power causes |
| Function | locked testbench passes on RTL, synthesized and final netlists of both levels at 6.667 ns | 12 runs on all three | 12 runs on all three | sign-off bench, gatesim |
| Coverage | 90% of lines and branches at both levels | 99.2% and 98.5% (top), 100% (partition) | 99.2% and 98.5% (top), 100% and 100% (partition) | sign-off coverage |
| Mutants, in CI on the changed RTL | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top); 27 of 30, 17 of 20 (partition) | 28 of 30, 18 of 20 (top); 27 of 30, 16 of 20 (partition); the top's draw in CI | sign-off mutants |
| Setup, both modes, slow | at least 0, both levels and flat | +0.693 (top), +0.311 ns (partition) | +0.742 (top), +0.532 ns (partition) | sign-off slack |
| Hold, both modes, fast | at least +0.10 ns at each level and flat | +0.113 (top), +0.118 ns (partition) | +0.102 (top), +0.126 ns (partition) | sign-off slack |
| Flat timing, both modes | setup at least 0, hold at least +0.10 ns | hold +0.112 ns | setup +0.708 ns, hold +0.103 ns (func and shift) | flat-timing |
| Insertion, slow | at most 5.1 ns | 2.468 ns (2.584 ns at the dec_clk pin) | 2.391 ns at the latest register, 2.421 ns at the dec_clk pin | clock report |
| Skew within each clock and at crossing registers, slow | at most 0.6 ns | 0.357 ns (clk_half), 0.203 ns at crossings | 0.224 ns (clk_half), 0.190 ns at crossings | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners, window from this release's trees | 0.038 to 0.049 ns (slow), 0.007 to 0.013 ns (fast); 0.33 ns, widest window 0.222 ns | 0.022 to 0.028 ns (slow), 0.012 to 0.022 ns (fast); 0.33 ns kept, derived 0.291 ns, widest window 0.198 ns | clock-window |
| Partition port budgets | release 1.4's, not loosened; the top's share of every path within them | pass, least margin 0.204 ns | pass, least margin 0.517 ns (wt_weight) | port-budgets |
| Flow against sign-off | 20 worst ends of each clock within 0.05 ns or explained | 997 of 1,042 within 0.05 ns, 45 explained | 992 of 1,042 within 0.05 ns, 50 explained, largest 0.148 ns | correlation |
| Spares | every register within 100 um of a free spare flop | 80.4 um (partition), 88.3 um (top) | 89.6 um (partition), 92.0 um (top) | spare report |
| Static IR drop | 1.5% per level | 0.12% and 0.08% | 0.11% (partition) and 0.09% (top) | sign-off ir |
| Antenna | sign-off clean, strict ratio up to 220 may stand against 200 | clean, 199.07 | clean, 197.23 (one diode added at the top for the strict deck) | sign-off antenna, antenna-strict |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Cells, synthesized | at most 16,000 (partition) and 38,000 (top) | 6,493 and 14,932 | 6,642 and 14,932 | sign-off size |
| LLR throughput, weight latency | 4,000 per 1,000 clk_half cycles, at most 64 clk_qtr cycles | 4,000, 47 | 4,000, 47 | testbench |
| Outline | release 1.4's | 584,355 and 3,359,739 um2 | 584,355 and 3,359,739 um2 | sign-off goals |

The breakdown, the attempts and what limited each, the correlation table, the crossing window,
the clock and power reports and the layout pictures of both levels are in the run record
`runs/r15_release_1_5.rst`, the whole power breakdowns of releases 1.4 and 1.5 in `runs/power/`,
and the review of the change in `doc/design_review.rst` (P15-1 to P15-14).

### Release note of release 1.5

Closed in release 1.5:

- The workload power: 52.47 mW against 55.9 mW, 6.1% under the bound and 7.6% under release 1.4.
  The partition's tree buffers fell from 1.94 to 1.28 mW and its registers' clock pins from 3.54
  to 3.27 mW; the top's own power rose by 0.15 mW, in the tree that balances the partitions'
  earlier clock pins.
- `make power-causes` with its failing case: sign-off's per-instance power by unit and group,
  the registers' clock-pin share in the timer that sign-off's power runs in, and the share of
  edges on which each bank of the largest units is clocked and loads, from a dump of the
  workload's run.
- The partition's clock tree aims at 0.17 ns at the registers at the slow corner, from
  sign-off's 150 ps limit at the typical corner, in place of the stock 84 ps.
- u_gate_select (44 registers) and u_gate_start (11), with the reset term, their assertions
  and `make bench-case-gate-enables`, in which a copy with each enable one edge late fails.
- The partition keeps release 1.4's core where the formula would widen it by two sites, and the
  top's bypass legs are trimmed to their dividers, which keeps the clock window in shift.
- `make release14`, which rebuilds release 1.4 from its release commit dcb3dc1 and compares both
  levels' GDS digests, whole and by layer, with run R14's (`release/r14_gds_digest.txt`), with
  its failing case; `make release13` stays.
- The design review of the change (P15-1 to P15-14), after which the planned idle hold of the
  correlator's window was left out.

Open:

- The flow's capacitance was not brought to sign-off's: scaled down by the measured 4.9% and
  2.8%, it saved only 0.2 mW and left the partition's hold at +0.069 ns (run R15a), so the
  flow's extraction still reads about 5% more capacitance than sign-off's, and the differences
  that follow stay explained in `flow/correlation_explained.txt`, now with the partition's
  scan_out[1] (port reference) and its reset path into u_gate_start's enable, every line with
  run R15's figures on sign-off's extraction (top's bus outputs 0.081 ns, scan outputs 0.091 to
  0.100 ns, the explained register ends within 0.011 ns).
- The top's hold holds +0.102 ns against +0.10 ns, on a scan link inside the weight engine
  (stats_var into a divisor register's scan input), and the partition's setup is bound by rst_n
  into the clock gates' enables through the hold repair's delay (+0.532 ns into u_gate_start).
- Mutant survivors: the partition's draw keeps select_valid stuck at 1 (104), which shows that
  the bench does not check that an event is reported once; the testbench document lists every
  survivor with its reason. The bench was not changed in this release.
- Glitch power is left out, as before: the activity comes from a simulation without cell
  delays.
- Release 1.4's open items stand otherwise: spares at 3.5% of the cells, one constraint file for
  both corners, the router's antenna count at the partitions' cfg_threshold pins, clock_skew_ns
  of the sign-off command counting the dividers (2.148 ns at the top), DRC without the extra
  rules and no fill, IR fed at every TopMetal2 strap.

## Release 1.4

Release 1.4 is commit dcb3dc1, the 150 MHz grade of the block: clk_smp at 6.667 ns, clk_half
and dec_clk at 13.334 ns and clk_qtr at 26.668 ns, with hclk at 20 ns and every clock at 40 ns
in scan shift, so that each channel carries 300 Msymbol/s. Release 1.3's weight hold is now in
the committed RTL, `design.json` and testbench, with no patch, and release 1.3's testbench runs
unchanged at the new period. The outlines are release 1.2's. The flow now estimates and extracts
with the kit's wire and via resistance and the corners' capacitance, and times with the cell
Liberty that sign-off reads, and `make correlation` compares its slack with sign-off's.

Run R14 of `runs/runs.rst`, a `make signoff` from a clean checkout of commit dcb3dc1, gave SIGNOFF
PASS for `mrc_chan_g150` (29 checks) and `oronsay_mrc_g150` (30 checks), passed every own check and failing case, and
rebuilt release 1.3 from its release commit with both levels' GDS digests equal to run R13's
(43 of 43 steps, 54 minutes). `signoff run --release` gave SIGNOFF PASS at both levels, and
`make handoff` handed off both levels and read every view back. The workload power misses its
bound by 1.6%, and the release note lists it. `signoff/pending` is empty, since no sign-off check
fails. The commits that followed dcb3dc1 within release 1.4 changed only documents and
records. Earlier releases' sections name the make targets of their own release commits.

### Targets of release 1.4

Figures come from run R14 and the project's own reports on the same layouts, with release
1.3's run R13 as the baseline. Slack is with extracted parasitics, 5% derates and the
specification's uncertainty, setup at the slow corner (1.08 V, 125 C) and hold at the fast one
(1.32 V, -40 C).

| Target | Bound | Release 1.3 (R13, 7.5 ns) | Release 1.4 (R14, 6.667 ns) | Source |
|---|---|---|---|---|
| Function | locked testbench passes on RTL, synthesized and final netlists | 12 runs on all three | 12 runs on all three, at 6.667 ns | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.2% and 98.5% (top), 100% (partition) | 99.2% and 98.5% (top), 100% (partition) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 27 of 30, 17 of 20 | 28 of 30, 19 of 20; 27 of 30, 17 of 20 | sign-off mutants |
| Setup, both modes, slow | at least 0 | +1.786 (top), +0.431 ns (partition) | +0.693 (top), +0.311 ns (partition) | sign-off slack |
| Hold, both modes, fast | at least +0.10 ns | +0.114, +0.104 ns | +0.113 (top), +0.118 ns (partition) | sign-off slack |
| Flat hold, both modes, fast | at least +0.10 ns | +0.100 ns | +0.112 ns (func and shift) | flat-timing |
| Insertion, slow | at most 5.1 ns | 2.488 ns | 2.468 ns at the latest register, 2.584 ns at the dec_clk pin | clock report |
| Skew within each clock, slow | at most 0.6 ns | 0.486 ns (clk_half) | 0.357 ns (clk_half); 0.468 ns between dec_clk at its pin and the decoder-port registers | clock report |
| Skew at crossing registers, slow | at most 0.6 ns | 0.274 ns | 0.203 ns | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners | 0.006 to 0.026, 0.010 to 0.017 ns | 0.038 to 0.049 ns (slow), 0.007 to 0.013 ns (fast) | clock-window |
| Clock window in the partition's constraints | window plus 50 ps within the hold uncertainty | 0.32 ns | 0.33 ns, widest window 0.222 ns at the slow corner | clock-window |
| Partition port budgets | the top's share of every path within the budget | not checked | pass, least margin 0.204 ns (rst_n, 3.246 of 3.45 ns) | port-budgets |
| Flow against sign-off | 20 worst ends of each clock within 0.05 ns or explained | not compared | 997 of 1,042 ends within 0.05 ns, 45 explained, largest 0.116 ns | correlation |
| Workload power, block | at most 55.9 mW | 49.70 mW (at most 50.1) | 56.80 mW, **missed by 1.6%** | sign-off power |
| Static IR drop | 1.5% per level | 0.17% and 0.08% | 0.12% (partition) and 0.08% (top) | sign-off ir |
| Antenna | sign-off clean, strict ratio up to 220 may stand against 200 | clean, 198.01 | clean, 199.07 | sign-off antenna, antenna-strict |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Cells, synthesized | at most 16,000 (partition) and 38,000 (top) | 6,535 and 15,302 | 6,493 and 14,932 | sign-off size |
| Spare reach | every register within 100 um of a free spare flop | 96.0 um | 80.4 um (partition) and 88.3 um (top) | spare report |
| LLR throughput, weight latency | 4,000 per 1,000 clk_half cycles, at most 64 clk_qtr cycles | 4,000, 47 | 4,000, 47 | testbench |
| Die area | at most 600,000 and 3,500,000 um2 | 584,355 and 3,359,739 um2 | 584,355 and 3,359,739 um2 | sign-off goals |

The attempts and what limited each, the correlation table, the crossing window, the clock,
port-budget and power reports and the layout pictures of both levels are in the run record
`runs/r14_release_1_4.rst`, and the review of the grade in `doc/design_review.rst` (G150-1 to
G150-7).

### Release note of release 1.4

Closed in release 1.4:

- The weight hold folded into the RTL, `design.json` and the testbench, with release 1.3's
  testbench unchanged; `make bench-case-no-weight-hold` fails a copy of the weight engine that
  ignores the bit.
- Constraints, limits and sign-off configurations of the 150 MHz grade. The partition's port
  budgets are the largest share that three routed tops (R13, R14a, R14c) left of each path, plus
  0.5 ns, and `make port-budgets` checks the top's shares against them on every run, with its
  failing case. The clock window between clk_smp and clk_half is derived again from the grade's
  trees: 0.33 ns of hold uncertainty and the capturing clock's setup uncertainty plus 0.28 ns.
- The flow's parasitics (`flow/rc.tcl`): the kit's resistance on every layer and via, the
  corners' capacitance, one nominal extraction a stage with a file a corner, and the platform's
  cell Liberty, which sign-off reads. `make correlation` and `make correlation-extraction` with
  `flow/correlation_explained.txt`, and the correlation check's failing case.
- Spare groups at both levels of the grade, 20 in each partition and 48 at the top, two more held
  back than before and the clock generator's group moved west of it, so that the dividers'
  lockup latch keeps a free spare flop within reach after the tree and the repairs.
- `make release13`, which rebuilds release 1.3 from its release commit and compares both levels'
  GDS digests, whole and by layer, with run R13's, with its failing case.
- The design review of the grade (G150-1 to G150-7) and the specification's fixes: the weight
  path's measured launch and wire, the deepest gate subtree at the top, the port budgets and the
  correlator's longest paths.

Open:

- The workload power is 56.80 mW against 55.9 mW, 1.6% over, so the energy per LLR is 1.6%
  above release 1.3's. The partitions' clock trees take 0.68 mW of the 0.88 mW excess and their
  logic 0.20 mW (run record, Power). No change tried on the trees lowered it.
- The flow reads the top's bus outputs 0.067 to 0.068 ns and its scan outputs 0.088 to 0.093 ns
  below sign-off even on sign-off's extraction, because the two timers take different reference registers for those port delays,
  and the layout tool's extraction engine reads about 5% more capacitance than sign-off's, which
  puts the flow up to 0.08 ns behind on long register paths. Both are listed as explained
  differences, not removed.
- Release 1.3's open items stand, apart from the flow's via resistance, which is now the kit's:
  spares at 3.5% and 3.4% of the cells, one constraint file for both corners, the router's
  antenna count at the partitions' cfg_threshold pins, clock_skew_ns of the sign-off command
  counting the dividers (2.226 ns at the top), DRC without the extra rules and no fill, IR
  fed at every TopMetal2 strap, mutant survivors listed, and power without glitches.

## Release 1.3

Release 1.3 is commit c93e06d. It adds CTRL bit 1, weight hold: while the bit is set the
weight engine takes no commit, so the weights in use at the partitions and every channel's
smoothing state stay as they are, while the statistics, the dividers, acquisition and the data
path run on (interface specification, Registers). A commit is taken whole or dropped whole, and once
the cleared bit has been copied the next commit updates the weights again. CTRL reads with the
mask 0xF3, and every other register keeps its offset and reset value.

The change is made in metal alone on release 1.2's base. At the release commit the RTL, bench,
constraints and layout scripts stay release 1.2's, so its `make signoff` rebuilds that base and
stops unless its frozen files and both levels' GDS digests, whole and by layer, equal release
1.2's. The change's RTL and bench are a patch that make applies to copies. These files are in
the release commit only; from the head, `make release13` rebuilds release 1.3 with that commit's
own make and checks both levels' digests against run R13's (`release/r13_gds_digest.txt`). The ECO stage joins
10 spare cells of 5 groups by a connection list (three flops on their
own clock leaves, resets and scan chains, the next-state, read-back and commit terms) and
routes 34 nets again on Metal1 to Metal4, none beyond the change. Against release 1.2 only the
top's Metal1 to Metal4 and Via1 to Via3 differ, and the partition's GDS is the same file.

Run R13 of `runs/runs.rst`, a `make signoff` from a clean checkout of the release commit, gave
SIGNOFF PASS for `mrc_chan` (30 checks) and for the changed top, `oronsay_mrc_eco` (32 checks,
frozen table included), and passed every own check of the changed top and every failing case
(46 steps, 48 minutes). `signoff run --release` gave SIGNOFF PASS at both levels, and
`make handoff` handed off the changed top and the partition and read every view back.
`signoff/pending` is empty.

### Targets of release 1.3

Figures come from run R13 (the release commit) and the project's own reports on the same
layouts, with release 1.2's run R12 (commit f18bba1) as the baseline. Slack is with extracted
parasitics, 5% derates and the specification's uncertainty, setup at the slow corner (1.08 V,
125 C) and hold at the fast one (1.32 V, -40 C).

| Target | Bound | Release 1.2 (R12) | Release 1.3 (R13) | Source |
|---|---|---|---|---|
| Function | changed bench passes on RTL, synthesized and final netlists; release 1.2's cases unchanged but the CTRL mask | 10 runs | 12 runs pass on all three; 10 earlier runs unchanged but the ahb run's mask 0xF3 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.2% and 98.5% (top), 100% (partition) | 99.2% and 98.5% (top), 100% (partition) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 27 of 30, 17 of 20 | 28 of 30, 19 of 20; 27 of 30, 17 of 20 | sign-off mutants |
| Metal only | frozen check, no cell added, removed or moved, partition GDS equal | not applicable | frozen 11 of 11, 0 cells added, removed, resized or moved, partition equal whole | sign-off frozen, eco-masks |
| Masks that differ | top Metal1 to Metal4 and Via1 to Via3 only | not applicable | top Metal1 to Metal4 and Via1 to Via3, nothing in the partition | eco-masks |
| Nets routed again | the change's own | not applicable | 34, none beyond the change | ECO stage |
| Setup, both modes, slow | at least +1.50 ns top, +0.40 ns partition | +1.786, +0.431 ns | +1.786, +0.431 ns | sign-off slack |
| Hold, both modes, fast | at least +0.10 ns | +0.114, +0.104 ns | +0.114, +0.104 ns | sign-off slack |
| Flat hold, both modes, fast | at least +0.10 ns | +0.100 ns | +0.100 ns | flat-timing |
| Ends moved by the change | every end moved by more than 0.02 ns listed with its cause | not applicable | 28 to 154 ends per mode and corner, listed | eco-moved |
| clk_half skew within the clock, slow | at most 0.50 ns | 0.486 ns | 0.486 ns | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners | 0.006 to 0.026 ns, 0.010 to 0.017 ns | 0.006 to 0.026 ns, 0.010 to 0.017 ns | clock-window |
| Insertion delay, slow | at most 5.1 ns | 2.487 ns | 2.488 ns | clock report |
| Skew at crossing registers, slow | at most 0.6 ns | 0.273 ns | 0.274 ns | clock report |
| Workload power, block | at most 50.1 mW | 49.70 mW | 49.70 mW | sign-off power |
| Static IR drop | 1.5% per level | 0.17% and 0.08% | 0.17% and 0.08% | sign-off ir |
| Strict antenna ratio | up to 220 may stand against 200 | 198.01 | 198.01 | antenna-strict |
| Spare reach after the change | farthest register from a free spare flop | 96.0 um | 96.0 um | spare report |
| LLR throughput, weight latency | 4,000 per 1,000 clk_half cycles, at most 64 clk_qtr cycles | 4,000, 47 | 4,000, 47 | testbench |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Die area | as released | 584,355 and 3,359,739 um2 | 584,355 and 3,359,739 um2 | sign-off goals |

The connection list and the spares it used, the frozen, equivalence and timing results, the ends
that moved with their causes, the joined leaves, the scan chains as changed, the masks and the
review's cases are in the run record `runs/r13_release_1_3.rst`, and the review in
`doc/design_review.rst` (WH-1 to WH-13).

### Release note of release 1.3

The make targets named in this note are those of the release commit c93e06d.

Closed in release 1.3:

- CTRL bit 1, weight hold, in the specification, the reference model, the RTL (as a patch on
  release 1.2's) and the testbench (runs weight_hold and weight_hold_reset: read-back and reset
  value, weights held over five and six commits while the amplitudes change, the first commit
  after the clear, a set on the edge that starts a copy, hresetn and rst_n alone during a hold,
  a channel turned off and on). `make bench-case-no-weight-hold` fails release 1.2's RTL on the
  held weights.
- The change in metal alone on the rebuilt release 1.2 base, proved equal to the changed RTL,
  with the stage's gate check on every clock join, every new flop on a chain of its own clock
  branch, and the crossing of the copied bit listed by the spare flops' names.
- The base check and the mask check in `make signoff`, with their failing case
  (`make eco-digest-case`), the moved-end report, the spare report of a changed layout with the
  connection list (`spare-report-case` fails on an unnamed spare in use), and the scan shift
  simulation of the changed chains.
- The design review of the change (WH-1 to WH-13), with the specification corrected for WH-3,
  WH-9, WH-10 and WH-12 and the list for WH-11.
- The plan and the top flow document give the top's cells other than spares as 18,153, the
  spare report's figure.

Open, and written down here rather than in `signoff/pending`, because none is a missed check:

- A mutant that removes the reset of the bit's sample-side copy is equivalent at every port
  (WH-8) and would survive if drawn; the draw of this release did not take it.
- Some ends whose worst path meets no net of the change moved by 0.02 to 0.11 ns, which is put
  down to the coupling of rerouted neighbours in the extraction, not proved end by end.
- The bench places the hold's effect within 12 cycles of a CTRL write, so it does not show that
  a commit between the two copies of a set written on the copy's first edge is taken; WEIGHT
  reads around the commits on either side of a hold are compared with a window of snapshots.
- The partition's change path is still untried: release 1.3 changes the top only.
- Release 1.2's open items stand: spares at 3.5% and 3.4% of the cells, one constraint file
  for both corners, the flow's via resistance, the router's antenna count at the partitions'
  cfg_threshold pins, clock_skew_ns of 2.202 ns counting the dividers, DRC without the extra
  rules and no fill, IR fed at every TopMetal2 strap, mutant survivors listed, and power
  without glitches.

## Release 1.2

Release 1.2 is commit f18bba1. Run R12 of `runs/runs.rst`, a `make signoff` from a clean
checkout of that commit, gave SIGNOFF PASS at both levels (`mrc_chan` 30 checks,
`oronsay_mrc` 31 checks) and passed every one of the project's own checks and failing cases
(37 steps, 42 minutes). `signoff run --release` gave SIGNOFF PASS at both levels, and `make
handoff` built every view and read each back. A second build from another clean checkout gave
GDS files identical to R12's, whole and by layer. `signoff/pending` is empty. Release 1.2 keeps
release 1.1's RTL, testbench and die areas. The partition's constraints now carry the window
that the top may deliver between clk_smp and clk_half, the top balances the two level at the
partitions' pins, both levels hold spare cells, and a metal-only ECO stage was tried on a copy
of the routed top. Later commits of release 1.2 changed only documents, records and the ECO stage. Its figures are
the baseline column of release 1.3's table above, and its own table follows.

### Targets of release 1.2

Figures come from run R12 (commit f18bba1) and the project's own reports on the same layouts,
with release 1.1's run R11 (commit e1663ff) as the baseline. Slack is with extracted
parasitics, 5% derates and the specification's uncertainty, setup at the slow corner (1.08 V,
125 C) and hold at the fast one (1.32 V, -40 C).

| Target | Bound | Release 1.1 (R11) | Release 1.2 (R12) | Source |
|---|---|---|---|---|
| Function | testbench equal to its locked copy and passing, no RTL change | passing | passing, RTL unchanged | sign-off lock, bench |
| Spare cells | about 2% of each level's cells | none | 280 (3.53%) and 644 (3.43%), set by the reach | spare report |
| Farthest register from a free spare flop | at most 100 um | none | 87.3 and 96.0 um | spare report |
| Top's own cells other than spares, after routing and the shift repair | at most 18,800 | 18,442 | 18,153 | spare report |
| Partition's cells other than spares | at most 7,750 | 7,542 | 7,663 | spare report |
| clk_half skew within the clock, slow | at most 0.50 ns | 0.558 ns | 0.486 ns | clock report |
| clk_half and clk_smp at each partition's pins | within 0.1 ns at both corners, no advance | clk_half 0.23 ns ahead (slow), 0.09 ns (fast), measured on R11's layout | 0.006 to 0.026 ns apart (slow), 0.010 to 0.017 ns (fast) | clock-window |
| Hold, both modes, fast | no lower than R11 | +0.090, +0.108 ns | +0.104, +0.114 ns | sign-off slack |
| Flat hold across the levels, both modes and corners | no lower than R11 | +0.047 ns | +0.100 ns | flat-timing |
| Setup, both modes, slow | at least +0.40 ns partition, +1.50 ns top | +0.536, +2.065 ns | +0.431, +1.786 ns | sign-off slack |
| Insertion delay, slow and fast | at most 5.1 ns | 2.374 and 1.046 ns latest | 2.487 and 1.135 ns latest (clk_half) | clock report |
| Skew at crossing registers, slow | at most 0.6 ns | 0.444 ns | 0.273 ns | clock report |
| Static IR drop | 1.5% per level | 0.18% and 0.08% | 0.17% and 0.08% | sign-off ir |
| Strict antenna ratio | ratio up to 220 may stand against 200 | 196.94 | 198.01 | antenna-strict |
| Die area | as released | 584,355 and 3,359,739 um2 | 584,355 and 3,359,739 um2 | sign-off goals |
| Workload power, block | at most 50.1 mW | 49.60 mW | 49.70 mW (partition 10.17 mW) | sign-off power |
| LLR throughput, weight latency | 4,000 LLRs per 1,000 clk_half cycles, at most 64 clk_qtr cycles | 4,000, 47 | 4,000, 47 | testbench |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.2% and 98.5% (top), 100% (partition) | 99.2% and 98.5% (top), 100% (partition) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 27 of 30, 17 of 20 | 28 of 30, 19 of 20; 27 of 30, 17 of 20 | sign-off mutants |
| Repeat build | same GDS from a second clean checkout | not compared | identical, whole and by layer | gds-digest |

The window's derivation and the flat timing, the spare report and pictures, the ECO trial and
the GDS digests of both builds are in the run record `runs/r12_release_1_2.rst`, and the ECO
trial in `runs/r12_eco_trial.rst`.

### Release note of release 1.2

Closed in release 1.2:

- The partition's constraints hold clk_smp against clk_half for hold and setup by the window
  that the top may deliver, the specification's 0.1 ns share plus the derate window of the
  separate trunk cells (0.32 ns between the clocks for hold, derived in the specification's
  Divided clock at the partition pins). The top balances the two clocks level at the pins, and
  `make clock-window` checks both the share and the window at both corners and modes.
- Spare cells at both levels (specification, Spare cells), placed after the logic is legal,
  tied, held out of chains, repair and the tree, and reported with their reach by `make
  spare-report`, which fails on an untied input or a missing group.
- A last hold round on the extracted layout at both levels: in the partition for ends that the
  repair on global routes left short, at the top for each mode at the fast corner alone,
  extracted with the technology LEF's via resistance as sign-off extracts.
- A metal-only ECO stage for the routed top (`make eco-oronsay_mrc`), with its own sign-off
  configuration and frozen table. Its trial on a copy of R12's routed top (run R12-ECO, three
  spare delay cells before hold-critical registers) gave SIGNOFF PASS with the frozen check
  (11 of 11: base layers, ports, pins, pin order, outline and every layer from Via4 up
  unchanged), the equivalence check and timing equal to the base's, and nine nets routed
  again, none beyond the change. Only Metal1 to Metal4 and Via1 to Via3 changed by layer
  digest.
- The top's scan shift simulation reads the final netlists of both levels.
- The design review of the change (SC-1 to SC-12).

Open, and written down here rather than in `signoff/pending`, because none is a missed check:

- The spares are 3.5% and 3.4% of the cells, not about 2%: the 100 um reach sets their number
  (review SC-3). At 2% a register lay 208 um (partition) and 135 um (top) from every group.
- Only the top's ECO stage has been tried. A change in a partition needs the same stage on the
  routed partition, and a change that needs a new signal across its edge can not be made in
  metal alone (review SC-2). The ECO trial joins delay cells only: no spare flop was joined to
  a clock, reset or chain, so the clock-gate check of such a join (SC-1) is seen only in its
  failing case. That check and its case (`make eco-gate-case-oronsay_mrc`) were committed
  after the release commit, so R12's `make signoff` did not run the case; it passed on R12's
  build afterwards. The ECO trial itself is not a step of `make signoff`.
- One constraint file serves both corners, so the partition is held to the slow corner's
  window at the fast one too, about 0.1 ns more than its own. The 0.32 ns figure holds while
  the two trunk delays stay under 3.4 ns together (3.07 ns in R12).
- The flow's own extraction takes the platform's via resistance, a tenth of the technology
  LEF's that sign-off uses, except in the top's last hold round. The partition's setup fell
  from +0.536 to +0.431 ns with the window's setup share.
- The router's own antenna check counts four nets at the partitions' cfg_threshold pins, whose
  gate area the abstract puts on the pin's layer; sign-off's antenna check and the strict deck
  pass.
- The sign-off command's clock_skew_ns at the top reads 2.201 ns because it counts the two
  divider registers at the pin. The chip must hold clk_smp and hclk within 0.5 ns in scan and
  pulse one per capture cycle. The shift repair added 54 cells (21 in R11).
- DRC at the top without the deck's extra rules, no density or fill; IR fed at every TopMetal2
  strap; mutant survivors listed in the testbench document; power excludes glitches.

## Release 1.1

Release 1.1 is commit e1663ff. Run R11 of `runs/runs.rst`, a `make signoff` from a clean
checkout of that commit, gave SIGNOFF PASS at both levels (`mrc_chan` 30 checks,
`oronsay_mrc` 31 checks) and passed every one of the project's own checks and failing cases
(30 steps). `signoff run --release` gave SIGNOFF PASS at both levels, and `make
handoff` built every view and read each back. `signoff/pending` is empty. Release 1.1 keeps
release 1.0's function, testbench, die areas and margins, and recovers area and power: the
top's own logic lost 3,982 cells after routing, the partition 526, and the workload power
fell from 62.26 to 49.60 mW. Its figures are the baseline column of the table above, and its own table follows.

### Targets of release 1.1

Figures come from run R11 (commit e1663ff) and the project's own reports on the same layouts,
with release 1.0's run R10 (commit 0438be8) as the baseline. Slack is with extracted
parasitics, 5% derates and the specification's uncertainty, setup at the slow corner (1.08 V,
125 C) and hold at the fast one (1.32 V, -40 C).

| Target | Bound | Release 1.0 (R10) | Release 1.1 (R11) | Source |
|---|---|---|---|---|
| Top's own cells after routing and the shift repair | at most 20,000 | 22,424 | 18,442 | sign-off |
| Partition's placed cells | at most 7,600 | 8,068 | 7,542 | sign-off |
| Workload power, block | at most 61.0 mW | 62.26 mW | 49.60 mW | sign-off power |
| Workload power, partition | reported | 12.05 mW | 10.18 mW | sign-off power |
| Setup, both modes, slow | at least +0.40 ns partition, +1.50 ns top | +0.532, +1.874 ns | +0.536, +2.065 ns | sign-off slack |
| Hold, both modes, fast | no lower than release 1.0 | +0.073, +0.102 ns | +0.090, +0.108 ns | sign-off slack |
| Flat timing across the levels | hold no lower than release 1.0 | setup +0.538, hold +0.034 ns | setup +0.453, hold +0.047 ns | flat-timing |
| Shift and capture hold | passes with the repair's 0.05 ns margin | 1,613 repair cells | 21 repair cells | test-hold |
| LLR throughput | 4,000 LLRs per 1,000 clk_half cycles | 4,000 | 4,000 | testbench workload |
| Weight latency | at most 64 clk_qtr cycles | 47 | 47 | testbench, weight latency report |
| Insertion delay, slow and fast | at most 5.1 ns | 2.354 and 1.059 ns latest | 2.374 and 1.046 ns latest (clk_half) | clock report |
| Skew within a clock, slow | at most 0.6 ns | 0.192, 0.423, 0.103 ns | 0.257, 0.558, 0.116 ns (clk_smp, clk_half, clk_qtr) | clock report |
| Skew at crossing registers, slow | at most 0.6 ns | 0.397 ns | 0.444 ns | clock report |
| Crossing paths per clock pair | counted, no false path among the sample clocks | 6 pairs, worst setup +1.652, hold +0.131 ns | 6 pairs, worst setup +1.947, hold +0.182 ns | crossing report |
| Static IR drop | 1.5% per level | 0.11% and 0.08% | 0.18% and 0.08% | sign-off ir |
| Antennas across the partition edge | ratio up to 220 may stand against 200 | 198.68, 909 preventive diodes | 196.94, no preventive diode | antenna-strict |
| Die area | as released | 584,355 and 3,359,739 um2 | 584,355 and 3,359,739 um2 | sign-off goals |
| Partition shape, channels | near 1.6:1, at most 40 um | 1.603:1, 39.84 um | 1.603:1, 39.84 um | check-mrc_chan, top-floorplan |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | 99.2% and 98.5% (top), 100% (partition) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 (top); 27 of 30, 17 of 20 (partition) | sign-off mutants |

The cells, the power by group and unit, the classes of shift and capture hold and the
antenna diodes, before and after, are in the run record `runs/r11_release_1_1.rst`.

### Release note of release 1.1

Closed in release 1.1:

- A breakdown of the cells added after synthesis by stage and kind, and of the workload power
  by group and unit, for both levels (`make breakdown`, run in `make signoff`).
- Test clocking: the tester pulses clk_smp and hclk together in shift and never both in one
  capture cycle, and the shift constraints time exactly that; the two pins may differ by
  0.5 ns. The bypass legs carry the clk_smp branch's matched delay, the chains follow the clock
  branches, and lockup latches join hclk and the dividers (specification, Test clocking).
  The shift repair's cells fell from 1,613 to 21, classed by `make test-hold-oronsay_mrc`.
- Antenna values in the partition's abstract, read back, instead of 909 preventive diodes.
- Tie cells shared at the SRAMs, hold repair with delay cells, and no placement buffering at
  the top on nets with slack.
- SRAM reads only on an access and clock gates on the banks that hold between markers or
  accesses: 7 gates per partition and 67 at the top (specification, Clock gates and Workload
  power).
- The design review of the test clocking (TC-1 to TC-5).

Open, and written down here rather than in `signoff/pending`, because none is a missed check:

- The sign-off command's clock_skew_ns at the top reads 2.121 ns. It counts the two divider
  registers of the clock generator, clocked at the pin ahead of the tree by design. The
  project's clock report leaves them out with that reason.
- clk_half reaches the partitions' pins 0.11 ns ahead of clk_smp at the slow corner, over the
  specification's 0.1 ns share for that skew and inside the 0.6 ns limit, to hold the
  partitions' SRAM inputs under the derates. The advance is set at the slow corner and is
  bounded between flat hold at the fast corner and clk_half's skew (0.558 ns of 0.6).
- The chip's test clocking must hold clk_smp and hclk within 0.5 ns at the pins in scan, and
  ATPG must pulse one of them per capture cycle (integration notes, Test).
- One gcell edge of the top's global route stays one track over after repair, in the strip
  above partition 2; the detailed router closes it with no violation.
- DRC ran without the deck's extra rules at the top (as at a release of this size) and
  without density rules at both levels, since no metal fill is inserted.
- The IR drop is fed at every TopMetal2 strap, because the chip's bump or pad positions are
  not known here, so it is optimistic.
- Mutant survivors, each with its reason in the testbench document.
- The top's scan shift simulation uses the partition's placed netlist.

## Release 1.0

Release 1.0 is commit 0438be8, signed off in run R10 (`runs/r10_release.rst`), whose figures
are the baseline column above.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register specification (`interface.rst`), design review (`design_review.rst`), model, testbench, flow, checks, hand-off and integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and channel generator |
| `tb/`, `tests/` | top-level testbench (locked), the derivative's testbench (`oronsay_mrc_d2k_tb.sv`), model tests and test cases |
| `constraints/` | SDC by level and mode, and the derivative's partition budgets (`mrc_chan_d2k.func.sdc`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and GDS scripts, parasitics (`rc.tcl`), port budgets, correlation, power causes, the derivative's settings (`d2k.mk`, `mrc_chan_d2k.tcl`, `oronsay_mrc_d2k.tcl`) and the rebuilds of releases 1.3 to 1.6 |
| `release/` | the GDS digests of release 1.3 (run R13), release 1.4 (run R14), release 1.5 (run R15) and both products of release 1.6 (run R18), for their rebuilds |
| `checks/` | the project's own checks: scan shift, reset, status reads during rst_n, clock, crossing, flat timing, TopMetal2, floorplan, strict antenna, the abstract's TopMetal1 straps, hand-off read-back |
| `signoff/` | sign-off configurations of the grade's and the derivative's levels, locked limits and the pending list |
| `runs/` | runs table, run records, sign-off figures (`signoff.csv`), power breakdowns (`runs/power/`) and the changes of power attempts not kept (`runs/attempts/`) |
| `tools/` | the tool-specific make includes, synthesis script and tool versions |

## Building and testing

The project needs the installed `signoff` command, the IHP SG13G2 PDK under `$PDK_ROOT`, the
open flow's platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and steps.

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at the grade's
top (`signoff/oronsay_mrc_g150.toml`) and at both levels of the long-delay derivative D2K
(`signoff/oronsay_mrc_d2k.toml`, `signoff/mrc_chan_d2k.toml`) side by side, the grade's
partition flow through placement with its gates, the equivalence check of the placed partition,
`signoff run --early` on both grade levels, the floorplan and scan checks with their failing
cases, the four-state reset check, the status read check during rst_n of both products
(`make status-reset`) with its failing case, every testbench run in the four-state simulator
and the grade's runs beyond its design file's twelve (`make bench-extra`), the one-lag runs, the case in which a weight engine that ignores the hold fails the weight hold run, the
case in which a weakened clock gate enable fails its assertion, the failing cases of the
release 1.3 to 1.6 digest comparisons, and for D2K (`make PRODUCT=d2k ...`) the
partition's placement with the floorplan check and its failing cases, the equivalence check of
the placed partition, `signoff run --early` on both levels, the reset check, every run of the
D2K testbench, its one-lag runs and its three failing cases (a correlator that repeats an event,
a controller that reads held-back frames, scan without the reset after it), the failing cases
of the reset climbs and of the last-diode stage on the routed top that CI builds, and the
failing case of the comparison of D2K's workload with the grade's.

`make signoff` builds both products from a clean checkout to GDS side by side, each in a make
of its own (`signoff-product`): the 150 MHz grade into `build/` and D2K into `build/d2k/`
(`make PRODUCT=d2k`). For each it runs the sign-off command on both levels
(`signoff/mrc_chan_g150.toml`, `signoff/oronsay_mrc_g150.toml`, `signoff/mrc_chan_d2k.toml`,
`signoff/oronsay_mrc_d2k.toml`) and every own check and failing case, among them the port
budgets, the clock window, the weight path, flat timing, the strict antenna deck, the
flow-to-sign-off correlation, the spare report, the power causes and the TopMetal1 straps of
the partition's abstract (`make abstract-straps`). The grade's run also rebuilds releases 1.3
to 1.6 from their release commits with `make release13`, `make release14`, `make release15` and
`make release16`, the last with both products. `make grade-digest`, which compares the grade's
GDS with release 1.5's, passes only on a checkout of commit 7294cc0 (release 1.7), since the
grade's RTL changes after it, and is no step of `make signoff`. Each product writes a summary to its
`signoff/summary.txt` (the derivative's log goes to `build/d2k/signoff.log`), and the run fails
when either does. A failed step stops none after it. `make handoff` collects the hand-off views
of both levels of the grade into `build/handoff/`, and those of D2K into `build/d2k/handoff/`,
and reads each back (`doc/handoff.rst`). The integration notes are in `doc/integration.rst`.
