# Oronsay-MRC

Oronsay-MRC is the four-aperture diversity-combining frame receiver of a free-space optical
ground terminal, in IHP SG13G2. Four telescope channels deliver two soft 8-bit samples per
7.5 ns clk_smp cycle. The block finds the CCSDS attached sync marker in each channel, aligns
the channels on it, weights each by its maximal-ratio weight and sends four 6-bit LLRs per
clk_half cycle to an LDPC decoder. The top level `oronsay_mrc` holds four copies of the
hardened channel partition `mrc_chan`, with ten SRAMs in all.

![Placed channel partition, run R2](runs/img/r2_mrc_chan_place.png)

The design is **not signed off**. Both levels are placed at full size on their designed
floorplans. Clock trees, routing, GDS and the whole sign-off run are open, and so is the
mutant bar (see `signoff/pending`).

## Targets and results

Figures are from the runs named, at commit of this README unless stated. Slack is at the slow
corner with 5% derates and the specification's uncertainty, before clock tree synthesis.

| Target | Specification | Measured | Run |
|---|---|---|---|
| LLR throughput | 4,000 LLRs per 1,000 clk_half cycles | 4,000 | testbench workload |
| Weight latency | at most 64 clk_qtr cycles | 47 | testbench workload |
| mrc_chan clk_smp setup, placed | within 5% of 7.5 ns (-0.375 ns) | +0.590 ns | R2 |
| mrc_chan clk_half setup, placed | within 5% of 15 ns | +1.079 ns | R2 |
| oronsay_mrc clk_smp setup, placed | within 5% of 7.5 ns | +0.841 ns (stand-in partition views) | R4 |
| Insertion delay | at most 5.1 ns | no clock tree yet | |
| Skew | at most 0.6 ns | no clock tree yet | |
| Static IR drop | 1.5% per level | not run | |
| Partition shape | near 1.6:1 at 54% | 1.04:1 at 53.9% (DR-10) | R2 |
| Cells | 16,000 per partition, 14,000 top (plan) | 7,849 and 19,218 placed | R2, R4 |
| Testbench | all runs pass | 10 of 10 | signoff bench |
| Coverage | 90% of lines and branches | passed | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30, 15 of 20 | signoff mutants |

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register specification (`interface.rst`), design review (`design_review.rst`), model, testbench, flow and checks |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and channel generator |
| `tb/`, `tests/` | top-level testbench, model tests and test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid and placement scripts for both levels |
| `checks/` | the project's own checks: scan shift, reset, clock, crossing, flat timing, TopMetal2 |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table and run records |
| `tools/` | the tool-specific make include, synthesis script and tool versions |

## Building and testing

The project needs the installed `signoff` command, the IHP SG13G2 PDK under `$PDK_ROOT`, the
open flow's platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and steps.

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` at the top, the
partition's flow through placement with its gates, the equivalence check of the placed
partition, `signoff run --early` on both levels, the floorplan and scan checks with their
failing cases, the four-state reset check and every testbench run in the four-state
simulator. The layout stages write to `build/`, which may be a link to a cache folder.
