# The top is about 60,000 cells flat, so every tool gets twice its usual time.
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/oronsay_mrc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oronsay_mrc.shift.sdc"]

# The kit's extra rules run at a release only below 10,000 cells, so the top takes the main rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's files are named by the [vars] of each configuration that includes this file, and
# its delay buffer banks by the [[macro]] that each adds.
[[macro]]
name = "mrc_chan"
lef = "$chan_views/mrc_chan.lef"
gds = "$chan_build/final.gds"
lib = { slow = "$chan_views/mrc_chan_slow.lib", typical = "$chan_views/mrc_chan_typ.lib", fast = "$chan_views/mrc_chan_fast.lib" }
report = "$chan_signoff/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain passes between clocks that shift does not align, each open while its clock is low and read only by a scan input"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and never answers with an error, so HREADYOUT is tied high and HRESP to OKAY"

# sample clocks and bus clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_req", "u_ahb.cfg_ack", "u_ahb.st_req", "u_ahb.st_ack"]
reason = "request and acknowledge of the configuration and status handshakes, each through an mrc_sync two-register synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_rstsync.rst_smp_q"]
reason = "the sample logic's reset state, seen in hclk for STATUS.smp_reset through an mrc_sync two-register synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_hold"]
to = ["u_ahb.cfg_smp"]
reason = "the configuration holding register changes only while the handshake is idle, and clk_smp loads it when the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.st_hold"]
to = ["u_ahb.status_regs"]
reason = "the status holding register loads only when the sample side starts a copy, which it does only while the handshake is idle and never while rst_n is low or on the first clk_smp edge after it, so it is stable whenever hclk loads it on a change of the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rstsync.u_sync_rst.meta"]
reason = "rst_n enters clk_smp only through its two-register synchroniser, which asserts and releases the reset synchronously"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rstsync.u_sync_hresetn.meta", "u_rstsync.u_sync_hresetn.q"]
reason = "hresetn clears the clk_smp synchroniser of the bus reset asynchronously, and the synchroniser releases it to the copy handshakes"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, each from a partition's scan output through the top's registers to a scan_out port"

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.75]

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so in the test modes rst_n is a primary input that reaches the sample registers directly and is held inactive by the tester while patterns shift and capture"

[[timing.offset]]
name = ["u_clkgen.half_q*", "u_clkgen.qtr_q*"]
reason = "the two divider registers are clocked at the clk_smp pin ahead of the tree, so that the divided clocks start level with clk_smp; in shift they load from scan_en and scan_in like every other chain register"
