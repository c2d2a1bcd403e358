# Oronsay-MRC

Oronsay-MRC is the four-aperture diversity-combining frame receiver of a free-space optical
ground terminal, in IHP SG13G2. Four telescope channels deliver two soft 8-bit samples per
7.5 ns clk_smp cycle. The block finds the CCSDS attached sync marker in each channel, aligns
the channels on it, weights each by its maximal-ratio weight and sends four 6-bit LLRs per
clk_half cycle to an LDPC decoder. The top level `oronsay_mrc` holds four copies of the
hardened channel partition `mrc_chan`, each 606.24 x 963.90 um with its two SRAM banks
standing upright, and ten SRAMs in all. Register banks with a frame, event or access enable
are clocked through clock gates.

![Routed top level, run R9](runs/img/r9_oronsay_mrc.png)

## Release 1.0

Release 1.0 is commit 0438be8. Run R10 of `runs/runs.rst`, a `make signoff` from a clean
checkout of that commit, gave SIGNOFF PASS at both levels (`mrc_chan` 30 checks,
`oronsay_mrc` 31 checks) and passed every one of the project's own checks and failing
cases (26 steps). `signoff run --release` gave SIGNOFF PASS at both levels as well, the top
without the DRC deck's extra rules, as a release of over 10,000 cells runs. `make handoff`
built every view and read each back. `signoff/pending` is empty. Later commits change only
documents and records.

## Targets and results

Figures come from run R10 (commit 0438be8) and the project's own reports on the same layouts.
Slack is with extracted parasitics, 5% derates and the specification's uncertainty, setup at
the slow corner (1.08 V, 125 C) and hold at the fast one (1.32 V, -40 C).

| Target | Specification | Measured | Source |
|---|---|---|---|
| LLR throughput | 4,000 LLRs per 1,000 clk_half cycles | 4,000 | testbench workload |
| Weight latency | at most 64 clk_qtr cycles | 47 in every run (workload, two-slot, fade, relock cases) | testbench, weight latency report |
| Setup, both modes | no negative slack | +0.532 ns partition, +1.874 ns top | sign-off slack |
| Hold, both modes | no negative slack | +0.073 ns partition, +0.102 ns top | sign-off slack |
| Flat timing across the levels | no negative slack | setup +0.538 ns, hold +0.034 ns (func, fast) | flat-timing |
| Insertion delay, slow and fast | at most 5.1 ns | 2.354 ns and 1.059 ns latest (clk_half) | clock report |
| Skew within a clock, slow | at most 0.6 ns | clk_smp 0.192, clk_half 0.423, clk_qtr 0.103 ns (sign-off's figure 2.116 ns, see open items) | clock report |
| Skew at crossing registers, slow | at most 0.6 ns | at most 0.397 ns (clk_smp to clk_half) | clock report |
| Crossing paths per clock pair | counted, no false path among the sample clocks | 6 sample-clock pairs, worst setup +1.652 ns, worst hold +0.131 ns; no false path, group or multicycle held | crossing report |
| Static IR drop | 1.5% per level | 0.11% partition, 0.08% top (fed at every top strap) | sign-off ir |
| Partition shape | near 1.6:1, 54% start | 1.603:1 at 53.8% | check-mrc_chan |
| Channels between partitions | at most 40 um | 39.84 um | top-floorplan |
| Die area | at most 600,000 um2 and 3,500,000 um2 | 584,355 um2 and 3,359,739 um2 | sign-off goals |
| TopMetal2 spacing (TM2.bR) | 5 um | 10.00 um closest | tm2-spacing |
| Antennas across the partition edge | ratio up to 220 may stand against 200 | 198.68 worst | antenna-strict |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off drc, lvs |
| Cells | at most 16,000 and 38,000 | 8,068 placed per partition, 22,424 at the top | sign-off |
| Power on the workload | reported | 12.05 mW per partition, 62.26 mW for the block | sign-off power |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |

The clock gates took synthesis from 6,705 to 6,406 cells per partition and from 16,832 to
14,804 at the top, and the block's workload power from 73.09 mW to 62.26 mW
(`runs/r10_release.rst`, which also holds the hand-off's read-back).

## Release note

Closed in this release:

- Clock gates on every register bank of eight or more bits with a frame, event or access
  enable, 3 per partition and 47 at the top, with scan_en as test enable.
- The tall partition outline, 1.603:1 at 53.8%, with upright banks, and the top on it.
- The strict antenna check of the top's GDS in `make signoff`.
- Shift mode times scan_en, so shift and capture are both timed at the test clock.
- Hand-off: standalone constraints per level and mode read back in a clean timer, dec_clk in
  the top's timing model, every view read back, the crossing, latency and weight latency
  reports (`make handoff`, Hand-off to chip integration).
- Testbench runs at CORR_LAGS = 1 in CI, and the synthesized size at one lag (6,169 cells).
- Integration notes (`doc/integration.rst`).

Open, and written down here rather than in `signoff/pending`, because none is a missed check:

- The sign-off command's clock_skew_ns at the top reads 2.116 ns. It counts the two divider
  registers of the clock generator, clocked at the pin ahead of the tree by design. The
  project's clock report leaves them out with that reason.
- clk_half reaches the partitions 0.16 ns ahead of clk_smp at the slow corner, over the
  specification's 0.1 ns share for that skew and inside the 0.6 ns limit, to hold the
  partitions' SRAM inputs under the derates.
- DRC ran without the deck's extra rules at the top (as at a release of this size) and
  without density rules at both levels, since no metal fill is inserted.
- The IR drop is fed at every TopMetal2 strap, because the chip's bump or pad positions are
  not known here, so it is optimistic.
- Two mutants survive, each with its reason in the testbench document: the weight engine's
  stats_seen[2] stuck at 0, which no port can see, and bit 15 of the dropped-block counter,
  which needs 32,768 dropped blocks.
- Fast-corner hold inside the partition is +0.073 ns, under the flow's 0.1 ns repair target.
- The scan shift simulation of the top uses the partition's placed netlist.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register specification (`interface.rst`), design review (`design_review.rst`), model, testbench, flow, checks, hand-off and integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and channel generator |
| `tb/`, `tests/` | top-level testbench, model tests and test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and GDS scripts |
| `checks/` | the project's own checks: scan shift, reset, clock, crossing, flat timing, TopMetal2, floorplan, strict antenna, hand-off read-back |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table and run records |
| `tools/` | the tool-specific make includes, synthesis script and tool versions |

## Building and testing

The project needs the installed `signoff` command, the IHP SG13G2 PDK under `$PDK_ROOT`, the
open flow's platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and steps.

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at the top,
the partition's flow through placement with its gates, the equivalence check of the placed
partition, `signoff run --early` on both levels, the floorplan and scan checks with their
failing cases, the four-state reset check and every testbench run in the four-state
simulator.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command
on each and every own check, and writes a summary to `build/signoff/summary.txt`.
`make handoff` collects the hand-off views into `build/handoff/` and reads each back
(`doc/handoff.rst`). The integration notes are in `doc/integration.rst`.
