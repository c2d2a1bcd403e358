# Oronsay-MRC

Oronsay-MRC is the four-aperture diversity-combining frame receiver of a free-space optical
ground terminal, in IHP SG13G2. Four telescope channels deliver two soft 8-bit samples per
7.5 ns clk_smp cycle. The block finds the CCSDS attached sync marker in each channel, aligns
the channels on it, weights each by its maximal-ratio weight and sends four 6-bit LLRs per
clk_half cycle to an LDPC decoder. The top level `oronsay_mrc` holds four copies of the
hardened channel partition `mrc_chan`, with ten SRAMs in all.

![Routed top level, run R6](runs/img/r6_oronsay_mrc_final.png)

Both levels give SIGNOFF PASS (runs R5 and R6 of `runs/runs.rst`). The RTL is frozen at
commit 19a91a8. Later RTL changes need a reason from a report, a review or a failing test.
Items that are still open are listed at the end.

## Targets and results

Figures come from the sign-off runs R5 (`mrc_chan`) and R6 (`oronsay_mrc`), whose RTL,
constraints and scripts are those of commit 9a1b7b8, and from the project's own reports on the
same layouts. Slack is with extracted parasitics, 5% derates and the specification's
uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| LLR throughput | 4,000 LLRs per 1,000 clk_half cycles | 4,000 | testbench workload |
| Weight latency | at most 64 clk_qtr cycles | 47 | testbench workload |
| Setup, slow corner, both modes | no negative slack | +0.492 ns partition, +1.544 ns top | R5, R6 |
| Hold, fast corner, both modes | no negative slack | +0.112 ns partition, +0.103 ns top | R5, R6 |
| Insertion delay, slow | at most 5.1 ns | 1.924 ns (clk_smp), 1.844 ns (clk_half), 1.887 ns (clk_qtr) | clock report, R6 |
| Skew within a clock, slow | at most 0.6 ns | 0.203, 0.190 and 0.058 ns; sign-off's figure is 1.763 ns (see below) | clock report, R6 |
| Skew at crossing registers, slow | at most 0.6 ns | at most 0.188 ns | clock report, R6 |
| Static IR drop | 1.5% per level | 0.08% partition, 0.09% top (fed at every top strap) | R5, R6 |
| Flat timing across the levels | no negative slack | setup +0.486 ns, hold +0.041 ns (func) | flat-timing, R6 |
| Partition shape | tall, near 1.6:1, 54% | 1.04:1 at 53.9% (DR-10) | check-mrc_chan |
| Channels between partitions | at most 40 um | 39.84 um | top-floorplan |
| TopMetal2 spacing (TM2.bR) | 5 um | 10.00 um closest | tm2-spacing |
| DRC and LVS | clean, no waiver | clean at both levels | R5, R6 |
| Cells | 8,000 per partition, 19,000 top (corrected plan) | 8,692 and 22,855 placed | R5, R6 |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff mutants |

Crossing paths per clock pair in func, with their count and worst slack, are in the crossing
report (`make crossing-report-oronsay_mrc`, copied into the hand-off).

## Open items

- The sign-off command's clock_skew_ns figure at the top reads 1.763 ns. It counts the two
  divider registers of the clock generator, which are clocked at the pin ahead of the tree by
  design. The project's clock report leaves them out, with that reason, and reads 0.203 ns.
- DRC ran without the deck's extra rules (as at a release for a design of this size) and
  without the density rules, since no metal fill is inserted.
- The IR drop is fed at every top strap because the chip's bump or pad positions are not
  known here, so it is optimistic.
- The partition's aspect (1.04:1) misses the requirement's 1.6:1, and the locked cell figures
  are twice the specification's; both stand in `signoff/pending`.
- The constraints set no clock-path slew limit, so the project measures no clock-pin slew of
  its own. The slew at the partitions' clock pins (about 0.30 ns on clk_smp at the slow corner,
  one buf_16 driving 540 um up a channel without rows) is judged only by sign-off's clocks and
  electrical checks, which pass.
- The top's timing model has no arc for dec_clk, and it checks the hresetn path against one
  clk_smp period rather than its bound (`doc/handoff.rst`).

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register specification (`interface.rst`), design review (`design_review.rst`), model, testbench, flow, checks and hand-off |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and channel generator |
| `tb/`, `tests/` | top-level testbench, model tests and test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and GDS scripts |
| `checks/` | the project's own checks: scan shift, reset, clock, crossing, flat timing, TopMetal2, floorplan |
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
`make handoff` collects the hand-off views into `build/handoff/` (`doc/handoff.rst`).
