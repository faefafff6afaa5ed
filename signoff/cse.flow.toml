# Engine top: flow outputs, modes, scan and power sources

[files]
synth = "build/cse/1_synth.v"
odb = "build/cse/6_final.odb"
gds = "build/cse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cse.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# The tile, hardened once and placed eight times, from its hand-off views
[[macro]]
name = "cse_tile"
lef = "build/cse_tile/views/cse_tile.lef"
gds = "build/cse_tile/6_final.gds"
lib = { SS = "build/cse_tile/views/cse_tile_SS.lib", TT = "build/cse_tile/views/cse_tile_TT.lib", FF = "build/cse_tile/views/cse_tile_FF.lib" }
model = ["rtl/cse_tile.v", "rtl/cse_tile_bank.v", "rtl/cse_tile_copy.v", "rtl/cse_tile_drain.v", "rtl/cse_tile_fifo.v",
    "rtl/cse_tile_hazard.v", "rtl/cse_tile_issue.v", "rtl/cse_tile_outq.v", "rtl/cse_tile_rx_update.v",
    "rtl/cse_tile_tx_update.v", "rtl/cse_tile_update.v"]

# Register bits that the APB map leaves unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]",
    "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the upper half of every register reads as zero except the ID register's constant bits, and these bits are zero in every register"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no register field lies above bit 15"

# Clock domain crossings between the configuration domain (apb_pclk) and the core (clk)
[[crossing]]
scheme = "synchroniser"
from = ["cfg_valid_reg", "engine_ready_reg", "mig_active_reg", "u_apb.cfg_ack_reg", "u_apb.cfg_req_reg", "u_apb.cmd_ack_reg",
    "u_apb.cmd_req_reg", "u_apb.done_ack_reg", "u_apb.done_req_reg"]
reason = "handshake requests and acknowledges and status bits, each into a two-flop cse_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctl.u_sync.meta_reg"]
reason = "core reset pin into its two-flop synchroniser, stretched to 16 cycles"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb.u_sync_presetn.meta_reg"]
reason = "APB reset pin into its two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["cmd_tile[*]_reg", "cmd_read_reg", "cmd_bucket[*]_reg"]
reason = "command fields, held on the APB side while cmd_req is high; the core loads them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold[*]_reg"]
reason = "configuration copy, held on the APB side while cfg_req is high; the core's shadows load on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rsp_refused_reg", "u_apb.rsp_owner[*]_reg"]
reason = "command answer, held by the core while cmd_ack is high; the APB side reads it on its synchronised acknowledge"

# Shift mode port budgets
# The tester holds the functional ports during shift. They keep their functional budgets there, and the
# configuration port half of phase 0, which clocks the configuration domain in test mode.
[[timing.port]]
name = ["rx_evt_*", "ack_evt_*", "tx_evt_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["act0_*", "act1_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Bump feed points, written by flow/cse/bumps.tcl from the power grid: do not edit
# 14 x 3 bumps at 50 um pitch from (15.902, 18.175) um
[power]
sources.VDD = [
    ["M9", 17.464, 13.175],
    ["M9", 17.464, 18.175],
    ["M9", 17.464, 23.175],
    ["M9", 11.214, 13.175],
    ["M9", 11.214, 18.175],
    ["M9", 11.214, 23.175],
    ["M9", 17.464, 113.175],
    ["M9", 17.464, 118.175],
    ["M9", 17.464, 123.175],
    ["M9", 11.214, 113.175],
    ["M9", 11.214, 118.175],
    ["M9", 11.214, 123.175],
    ["M9", 67.464, 63.175],
    ["M9", 67.464, 68.175],
    ["M9", 67.464, 73.175],
    ["M9", 61.214, 63.175],
    ["M9", 61.214, 68.175],
    ["M9", 61.214, 73.175],
    ["M9", 117.464, 13.175],
    ["M9", 117.464, 18.175],
    ["M9", 117.464, 23.175],
    ["M9", 111.214, 13.175],
    ["M9", 111.214, 18.175],
    ["M9", 111.214, 23.175],
    ["M9", 117.464, 113.175],
    ["M9", 117.464, 118.175],
    ["M9", 117.464, 123.175],
    ["M9", 111.214, 113.175],
    ["M9", 111.214, 118.175],
    ["M9", 111.214, 123.175],
    ["M9", 167.464, 63.175],
    ["M9", 167.464, 68.175],
    ["M9", 167.464, 73.175],
    ["M9", 161.214, 63.175],
    ["M9", 161.214, 68.175],
    ["M9", 161.214, 73.175],
    ["M9", 217.464, 13.175],
    ["M9", 217.464, 18.175],
    ["M9", 217.464, 23.175],
    ["M9", 211.214, 13.175],
    ["M9", 211.214, 18.175],
    ["M9", 211.214, 23.175],
    ["M9", 217.464, 113.175],
    ["M9", 217.464, 118.175],
    ["M9", 217.464, 123.175],
    ["M9", 211.214, 113.175],
    ["M9", 211.214, 118.175],
    ["M9", 211.214, 123.175],
    ["M9", 267.464, 63.175],
    ["M9", 267.464, 68.175],
    ["M9", 267.464, 73.175],
    ["M9", 261.214, 63.175],
    ["M9", 261.214, 68.175],
    ["M9", 261.214, 73.175],
    ["M9", 317.464, 13.175],
    ["M9", 317.464, 18.175],
    ["M9", 317.464, 23.175],
    ["M9", 311.214, 13.175],
    ["M9", 311.214, 18.175],
    ["M9", 311.214, 23.175],
    ["M9", 317.464, 113.175],
    ["M9", 317.464, 118.175],
    ["M9", 317.464, 123.175],
    ["M9", 311.214, 113.175],
    ["M9", 311.214, 118.175],
    ["M9", 311.214, 123.175],
    ["M9", 367.464, 63.175],
    ["M9", 367.464, 68.175],
    ["M9", 367.464, 73.175],
    ["M9", 361.214, 63.175],
    ["M9", 361.214, 68.175],
    ["M9", 361.214, 73.175],
    ["M9", 417.464, 13.175],
    ["M9", 417.464, 18.175],
    ["M9", 417.464, 23.175],
    ["M9", 411.214, 13.175],
    ["M9", 411.214, 18.175],
    ["M9", 411.214, 23.175],
    ["M9", 417.464, 113.175],
    ["M9", 417.464, 118.175],
    ["M9", 417.464, 123.175],
    ["M9", 411.214, 113.175],
    ["M9", 411.214, 118.175],
    ["M9", 411.214, 123.175],
    ["M9", 467.464, 63.175],
    ["M9", 467.464, 68.175],
    ["M9", 467.464, 73.175],
    ["M9", 461.214, 63.175],
    ["M9", 461.214, 68.175],
    ["M9", 461.214, 73.175],
    ["M9", 517.464, 13.175],
    ["M9", 517.464, 18.175],
    ["M9", 517.464, 23.175],
    ["M9", 511.214, 13.175],
    ["M9", 511.214, 18.175],
    ["M9", 511.214, 23.175],
    ["M9", 517.464, 113.175],
    ["M9", 517.464, 118.175],
    ["M9", 517.464, 123.175],
    ["M9", 511.214, 113.175],
    ["M9", 511.214, 118.175],
    ["M9", 511.214, 123.175],
    ["M9", 567.464, 63.175],
    ["M9", 567.464, 68.175],
    ["M9", 567.464, 73.175],
    ["M9", 561.214, 63.175],
    ["M9", 561.214, 68.175],
    ["M9", 561.214, 73.175],
    ["M9", 617.464, 13.175],
    ["M9", 617.464, 18.175],
    ["M9", 617.464, 23.175],
    ["M9", 611.214, 13.175],
    ["M9", 611.214, 18.175],
    ["M9", 611.214, 23.175],
    ["M9", 617.464, 113.175],
    ["M9", 617.464, 118.175],
    ["M9", 617.464, 123.175],
    ["M9", 611.214, 113.175],
    ["M9", 611.214, 118.175],
    ["M9", 611.214, 123.175],
    ["M9", 667.464, 63.175],
    ["M9", 667.464, 68.175],
    ["M9", 667.464, 73.175],
    ["M9", 661.214, 63.175],
    ["M9", 661.214, 68.175],
    ["M9", 661.214, 73.175],
]
sources.VSS = [
    ["M9", 20.589, 63.175],
    ["M9", 20.589, 68.175],
    ["M9", 20.589, 73.175],
    ["M9", 14.339, 63.175],
    ["M9", 14.339, 68.175],
    ["M9", 14.339, 73.175],
    ["M9", 70.589, 13.175],
    ["M9", 70.589, 18.175],
    ["M9", 70.589, 23.175],
    ["M9", 64.339, 13.175],
    ["M9", 64.339, 18.175],
    ["M9", 64.339, 23.175],
    ["M9", 70.589, 113.175],
    ["M9", 70.589, 118.175],
    ["M9", 70.589, 123.175],
    ["M9", 64.339, 113.175],
    ["M9", 64.339, 118.175],
    ["M9", 64.339, 123.175],
    ["M9", 120.589, 63.175],
    ["M9", 120.589, 68.175],
    ["M9", 120.589, 73.175],
    ["M9", 114.339, 63.175],
    ["M9", 114.339, 68.175],
    ["M9", 114.339, 73.175],
    ["M9", 170.589, 13.175],
    ["M9", 170.589, 18.175],
    ["M9", 170.589, 23.175],
    ["M9", 164.339, 13.175],
    ["M9", 164.339, 18.175],
    ["M9", 164.339, 23.175],
    ["M9", 170.589, 113.175],
    ["M9", 170.589, 118.175],
    ["M9", 170.589, 123.175],
    ["M9", 164.339, 113.175],
    ["M9", 164.339, 118.175],
    ["M9", 164.339, 123.175],
    ["M9", 220.589, 63.175],
    ["M9", 220.589, 68.175],
    ["M9", 220.589, 73.175],
    ["M9", 214.339, 63.175],
    ["M9", 214.339, 68.175],
    ["M9", 214.339, 73.175],
    ["M9", 270.589, 13.175],
    ["M9", 270.589, 18.175],
    ["M9", 270.589, 23.175],
    ["M9", 264.339, 13.175],
    ["M9", 264.339, 18.175],
    ["M9", 264.339, 23.175],
    ["M9", 270.589, 113.175],
    ["M9", 270.589, 118.175],
    ["M9", 270.589, 123.175],
    ["M9", 264.339, 113.175],
    ["M9", 264.339, 118.175],
    ["M9", 264.339, 123.175],
    ["M9", 320.589, 63.175],
    ["M9", 320.589, 68.175],
    ["M9", 320.589, 73.175],
    ["M9", 314.339, 63.175],
    ["M9", 314.339, 68.175],
    ["M9", 314.339, 73.175],
    ["M9", 370.589, 13.175],
    ["M9", 370.589, 18.175],
    ["M9", 370.589, 23.175],
    ["M9", 364.339, 13.175],
    ["M9", 364.339, 18.175],
    ["M9", 364.339, 23.175],
    ["M9", 370.589, 113.175],
    ["M9", 370.589, 118.175],
    ["M9", 370.589, 123.175],
    ["M9", 364.339, 113.175],
    ["M9", 364.339, 118.175],
    ["M9", 364.339, 123.175],
    ["M9", 420.589, 63.175],
    ["M9", 420.589, 68.175],
    ["M9", 420.589, 73.175],
    ["M9", 414.339, 63.175],
    ["M9", 414.339, 68.175],
    ["M9", 414.339, 73.175],
    ["M9", 470.589, 13.175],
    ["M9", 470.589, 18.175],
    ["M9", 470.589, 23.175],
    ["M9", 464.339, 13.175],
    ["M9", 464.339, 18.175],
    ["M9", 464.339, 23.175],
    ["M9", 470.589, 113.175],
    ["M9", 470.589, 118.175],
    ["M9", 470.589, 123.175],
    ["M9", 464.339, 113.175],
    ["M9", 464.339, 118.175],
    ["M9", 464.339, 123.175],
    ["M9", 520.589, 63.175],
    ["M9", 520.589, 68.175],
    ["M9", 520.589, 73.175],
    ["M9", 514.339, 63.175],
    ["M9", 514.339, 68.175],
    ["M9", 514.339, 73.175],
    ["M9", 570.589, 13.175],
    ["M9", 570.589, 18.175],
    ["M9", 570.589, 23.175],
    ["M9", 564.339, 13.175],
    ["M9", 564.339, 18.175],
    ["M9", 564.339, 23.175],
    ["M9", 570.589, 113.175],
    ["M9", 570.589, 118.175],
    ["M9", 570.589, 123.175],
    ["M9", 564.339, 113.175],
    ["M9", 564.339, 118.175],
    ["M9", 564.339, 123.175],
    ["M9", 620.589, 63.175],
    ["M9", 620.589, 68.175],
    ["M9", 620.589, 73.175],
    ["M9", 614.339, 63.175],
    ["M9", 614.339, 68.175],
    ["M9", 614.339, 73.175],
    ["M9", 670.589, 13.175],
    ["M9", 670.589, 18.175],
    ["M9", 670.589, 23.175],
    ["M9", 664.339, 13.175],
    ["M9", 664.339, 18.175],
    ["M9", 664.339, 23.175],
    ["M9", 670.589, 113.175],
    ["M9", 670.589, 118.175],
    ["M9", 670.589, 123.175],
    ["M9", 664.339, 113.175],
    ["M9", 664.339, 118.175],
    ["M9", 664.339, 123.175],
]
# End of bump feed points