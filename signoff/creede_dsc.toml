include = "signoff/creede_dsc.limits.toml"
design = "design.json"
# a flat block of about 90,000 instances: every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/creede_dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creede_dsc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for its scan twin, stitches the chains and gives the inferred clock gates scan_en as test enable"

# bumps on the block's M9 supply pins, two a strap at a quarter and three quarters of the core height (159.30 um from 2.16),
# each a 16 um pad that touches its strap over its whole width, so five points 4 um apart stand for it
[power]
sources.VDD = [
  ["M9", 9.36, 33.99], ["M9", 9.36, 37.99], ["M9", 9.36, 41.99], ["M9", 9.36, 45.99], ["M9", 9.36, 49.99], ["M9", 9.36, 113.64], ["M9", 9.36, 117.64], ["M9", 9.36, 121.64], ["M9", 9.36, 125.64], ["M9", 9.36, 129.64],
  ["M9", 30.96, 33.99], ["M9", 30.96, 37.99], ["M9", 30.96, 41.99], ["M9", 30.96, 45.99], ["M9", 30.96, 49.99], ["M9", 30.96, 113.64], ["M9", 30.96, 117.64], ["M9", 30.96, 121.64], ["M9", 30.96, 125.64], ["M9", 30.96, 129.64],
  ["M9", 52.56, 33.99], ["M9", 52.56, 37.99], ["M9", 52.56, 41.99], ["M9", 52.56, 45.99], ["M9", 52.56, 49.99], ["M9", 52.56, 113.64], ["M9", 52.56, 117.64], ["M9", 52.56, 121.64], ["M9", 52.56, 125.64], ["M9", 52.56, 129.64],
  ["M9", 74.16, 33.99], ["M9", 74.16, 37.99], ["M9", 74.16, 41.99], ["M9", 74.16, 45.99], ["M9", 74.16, 49.99], ["M9", 74.16, 113.64], ["M9", 74.16, 117.64], ["M9", 74.16, 121.64], ["M9", 74.16, 125.64], ["M9", 74.16, 129.64],
  ["M9", 95.76, 33.99], ["M9", 95.76, 37.99], ["M9", 95.76, 41.99], ["M9", 95.76, 45.99], ["M9", 95.76, 49.99], ["M9", 95.76, 113.64], ["M9", 95.76, 117.64], ["M9", 95.76, 121.64], ["M9", 95.76, 125.64], ["M9", 95.76, 129.64],
  ["M9", 117.36, 33.99], ["M9", 117.36, 37.99], ["M9", 117.36, 41.99], ["M9", 117.36, 45.99], ["M9", 117.36, 49.99], ["M9", 117.36, 113.64], ["M9", 117.36, 117.64], ["M9", 117.36, 121.64], ["M9", 117.36, 125.64], ["M9", 117.36, 129.64],
  ["M9", 138.96, 33.99], ["M9", 138.96, 37.99], ["M9", 138.96, 41.99], ["M9", 138.96, 45.99], ["M9", 138.96, 49.99], ["M9", 138.96, 113.64], ["M9", 138.96, 117.64], ["M9", 138.96, 121.64], ["M9", 138.96, 125.64], ["M9", 138.96, 129.64],
  ["M9", 160.56, 33.99], ["M9", 160.56, 37.99], ["M9", 160.56, 41.99], ["M9", 160.56, 45.99], ["M9", 160.56, 49.99], ["M9", 160.56, 113.64], ["M9", 160.56, 117.64], ["M9", 160.56, 121.64], ["M9", 160.56, 125.64], ["M9", 160.56, 129.64],
  ["M9", 182.16, 33.99], ["M9", 182.16, 37.99], ["M9", 182.16, 41.99], ["M9", 182.16, 45.99], ["M9", 182.16, 49.99], ["M9", 182.16, 113.64], ["M9", 182.16, 117.64], ["M9", 182.16, 121.64], ["M9", 182.16, 125.64], ["M9", 182.16, 129.64],
  ["M9", 203.76, 33.99], ["M9", 203.76, 37.99], ["M9", 203.76, 41.99], ["M9", 203.76, 45.99], ["M9", 203.76, 49.99], ["M9", 203.76, 113.64], ["M9", 203.76, 117.64], ["M9", 203.76, 121.64], ["M9", 203.76, 125.64], ["M9", 203.76, 129.64],
  ["M9", 225.36, 33.99], ["M9", 225.36, 37.99], ["M9", 225.36, 41.99], ["M9", 225.36, 45.99], ["M9", 225.36, 49.99], ["M9", 225.36, 113.64], ["M9", 225.36, 117.64], ["M9", 225.36, 121.64], ["M9", 225.36, 125.64], ["M9", 225.36, 129.64],
  ["M9", 246.96, 33.99], ["M9", 246.96, 37.99], ["M9", 246.96, 41.99], ["M9", 246.96, 45.99], ["M9", 246.96, 49.99], ["M9", 246.96, 113.64], ["M9", 246.96, 117.64], ["M9", 246.96, 121.64], ["M9", 246.96, 125.64], ["M9", 246.96, 129.64],
  ["M9", 268.56, 33.99], ["M9", 268.56, 37.99], ["M9", 268.56, 41.99], ["M9", 268.56, 45.99], ["M9", 268.56, 49.99], ["M9", 268.56, 113.64], ["M9", 268.56, 117.64], ["M9", 268.56, 121.64], ["M9", 268.56, 125.64], ["M9", 268.56, 129.64],
  ["M9", 290.16, 33.99], ["M9", 290.16, 37.99], ["M9", 290.16, 41.99], ["M9", 290.16, 45.99], ["M9", 290.16, 49.99], ["M9", 290.16, 113.64], ["M9", 290.16, 117.64], ["M9", 290.16, 121.64], ["M9", 290.16, 125.64], ["M9", 290.16, 129.64],
  ["M9", 311.76, 33.99], ["M9", 311.76, 37.99], ["M9", 311.76, 41.99], ["M9", 311.76, 45.99], ["M9", 311.76, 49.99], ["M9", 311.76, 113.64], ["M9", 311.76, 117.64], ["M9", 311.76, 121.64], ["M9", 311.76, 125.64], ["M9", 311.76, 129.64],
]
sources.VSS = [
  ["M9", 6.16, 33.99], ["M9", 6.16, 37.99], ["M9", 6.16, 41.99], ["M9", 6.16, 45.99], ["M9", 6.16, 49.99], ["M9", 6.16, 113.64], ["M9", 6.16, 117.64], ["M9", 6.16, 121.64], ["M9", 6.16, 125.64], ["M9", 6.16, 129.64],
  ["M9", 27.76, 33.99], ["M9", 27.76, 37.99], ["M9", 27.76, 41.99], ["M9", 27.76, 45.99], ["M9", 27.76, 49.99], ["M9", 27.76, 113.64], ["M9", 27.76, 117.64], ["M9", 27.76, 121.64], ["M9", 27.76, 125.64], ["M9", 27.76, 129.64],
  ["M9", 49.36, 33.99], ["M9", 49.36, 37.99], ["M9", 49.36, 41.99], ["M9", 49.36, 45.99], ["M9", 49.36, 49.99], ["M9", 49.36, 113.64], ["M9", 49.36, 117.64], ["M9", 49.36, 121.64], ["M9", 49.36, 125.64], ["M9", 49.36, 129.64],
  ["M9", 70.96, 33.99], ["M9", 70.96, 37.99], ["M9", 70.96, 41.99], ["M9", 70.96, 45.99], ["M9", 70.96, 49.99], ["M9", 70.96, 113.64], ["M9", 70.96, 117.64], ["M9", 70.96, 121.64], ["M9", 70.96, 125.64], ["M9", 70.96, 129.64],
  ["M9", 92.56, 33.99], ["M9", 92.56, 37.99], ["M9", 92.56, 41.99], ["M9", 92.56, 45.99], ["M9", 92.56, 49.99], ["M9", 92.56, 113.64], ["M9", 92.56, 117.64], ["M9", 92.56, 121.64], ["M9", 92.56, 125.64], ["M9", 92.56, 129.64],
  ["M9", 114.16, 33.99], ["M9", 114.16, 37.99], ["M9", 114.16, 41.99], ["M9", 114.16, 45.99], ["M9", 114.16, 49.99], ["M9", 114.16, 113.64], ["M9", 114.16, 117.64], ["M9", 114.16, 121.64], ["M9", 114.16, 125.64], ["M9", 114.16, 129.64],
  ["M9", 135.76, 33.99], ["M9", 135.76, 37.99], ["M9", 135.76, 41.99], ["M9", 135.76, 45.99], ["M9", 135.76, 49.99], ["M9", 135.76, 113.64], ["M9", 135.76, 117.64], ["M9", 135.76, 121.64], ["M9", 135.76, 125.64], ["M9", 135.76, 129.64],
  ["M9", 157.36, 33.99], ["M9", 157.36, 37.99], ["M9", 157.36, 41.99], ["M9", 157.36, 45.99], ["M9", 157.36, 49.99], ["M9", 157.36, 113.64], ["M9", 157.36, 117.64], ["M9", 157.36, 121.64], ["M9", 157.36, 125.64], ["M9", 157.36, 129.64],
  ["M9", 178.96, 33.99], ["M9", 178.96, 37.99], ["M9", 178.96, 41.99], ["M9", 178.96, 45.99], ["M9", 178.96, 49.99], ["M9", 178.96, 113.64], ["M9", 178.96, 117.64], ["M9", 178.96, 121.64], ["M9", 178.96, 125.64], ["M9", 178.96, 129.64],
  ["M9", 200.56, 33.99], ["M9", 200.56, 37.99], ["M9", 200.56, 41.99], ["M9", 200.56, 45.99], ["M9", 200.56, 49.99], ["M9", 200.56, 113.64], ["M9", 200.56, 117.64], ["M9", 200.56, 121.64], ["M9", 200.56, 125.64], ["M9", 200.56, 129.64],
  ["M9", 222.16, 33.99], ["M9", 222.16, 37.99], ["M9", 222.16, 41.99], ["M9", 222.16, 45.99], ["M9", 222.16, 49.99], ["M9", 222.16, 113.64], ["M9", 222.16, 117.64], ["M9", 222.16, 121.64], ["M9", 222.16, 125.64], ["M9", 222.16, 129.64],
  ["M9", 243.76, 33.99], ["M9", 243.76, 37.99], ["M9", 243.76, 41.99], ["M9", 243.76, 45.99], ["M9", 243.76, 49.99], ["M9", 243.76, 113.64], ["M9", 243.76, 117.64], ["M9", 243.76, 121.64], ["M9", 243.76, 125.64], ["M9", 243.76, 129.64],
  ["M9", 265.36, 33.99], ["M9", 265.36, 37.99], ["M9", 265.36, 41.99], ["M9", 265.36, 45.99], ["M9", 265.36, 49.99], ["M9", 265.36, 113.64], ["M9", 265.36, 117.64], ["M9", 265.36, 121.64], ["M9", 265.36, 125.64], ["M9", 265.36, 129.64],
  ["M9", 286.96, 33.99], ["M9", 286.96, 37.99], ["M9", 286.96, 41.99], ["M9", 286.96, 45.99], ["M9", 286.96, 49.99], ["M9", 286.96, 113.64], ["M9", 286.96, 117.64], ["M9", 286.96, 121.64], ["M9", 286.96, 125.64], ["M9", 286.96, 129.64],
  ["M9", 308.56, 33.99], ["M9", 308.56, 37.99], ["M9", 308.56, 41.99], ["M9", 308.56, 45.99], ["M9", 308.56, 49.99], ["M9", 308.56, 113.64], ["M9", 308.56, 117.64], ["M9", 308.56, 121.64], ["M9", 308.56, 125.64], ["M9", 308.56, 129.64],
]

[[coverage.exclude]]
module = "cdsc_axi_master"
text = ["if (r_hold_valid) begin"]
reason = "lookup verify reads of the resident macros are at least two cycles apart, so a refill beat is never still waiting when the next R beat arrives"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 16 beats of 32 bytes in INCR order, so the interface specification fixes length, size and burst type"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]",
         "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "segments are 512-byte aligned in DRAM, so address bits 8:0 of every burst are zero"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and the interface specification ignores bits 1:0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, synchronized into clk by cdsc_sync and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
modes = ["func"]
reason = "register port reset, synchronized into rclk and into clk by cdsc_sync and applied synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "scan_mode takes both resets straight from their pins, past the synchronizers, while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.qualifier_reg", "u_regs.snapshot_request_reg"]
reason = "rclk to clk: the configuration qualifier and the snapshot request, each through its own two-flop cdsc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snapshot_acknowledge_reg", "sweep_active_reg", "core_in_reset_reg"]
reason = "clk to rclk: the snapshot acknowledge, the index sweep and the core-in-reset status (core reset or AXI drain), each a flip-flop of its own through its own two-flop cdsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_hist_base[*]_reg", "u_regs.held_window_log2[*]_reg"]
to = ["cfg_hist_base[*]_reg", "cfg_window_log2[*]_reg"]
reason = "rclk to clk: the held configuration changes only while the qualifier is low, and the core copies load only once the synchronized qualifier is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bank[*]_reg"]
to = ["u_regs.counter_copy[*]_reg"]
reason = "clk to rclk: the snapshot bank is loaded before the acknowledge rises and held until the request falls, and the counter copies load on the synchronized acknowledge"
