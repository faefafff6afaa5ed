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
# 13 x 3 bumps at 50 um pitch from (30.750, 15.205) um
[power]
sources.VDD = [
    ["M9", 32.313, 10.205],
    ["M9", 32.313, 15.205],
    ["M9", 32.313, 20.205],
    ["M9", 26.063, 10.205],
    ["M9", 26.063, 15.205],
    ["M9", 26.063, 20.205],
    ["M9", 32.313, 110.205],
    ["M9", 32.313, 115.205],
    ["M9", 32.313, 120.205],
    ["M9", 26.063, 110.205],
    ["M9", 26.063, 115.205],
    ["M9", 26.063, 120.205],
    ["M9", 82.313, 60.205],
    ["M9", 82.313, 65.205],
    ["M9", 82.313, 70.205],
    ["M9", 76.063, 60.205],
    ["M9", 76.063, 65.205],
    ["M9", 76.063, 70.205],
    ["M9", 132.313, 10.205],
    ["M9", 132.313, 15.205],
    ["M9", 132.313, 20.205],
    ["M9", 126.063, 10.205],
    ["M9", 126.063, 15.205],
    ["M9", 126.063, 20.205],
    ["M9", 132.313, 110.205],
    ["M9", 132.313, 115.205],
    ["M9", 132.313, 120.205],
    ["M9", 126.063, 110.205],
    ["M9", 126.063, 115.205],
    ["M9", 126.063, 120.205],
    ["M9", 182.313, 60.205],
    ["M9", 182.313, 65.205],
    ["M9", 182.313, 70.205],
    ["M9", 176.063, 60.205],
    ["M9", 176.063, 65.205],
    ["M9", 176.063, 70.205],
    ["M9", 232.313, 10.205],
    ["M9", 232.313, 15.205],
    ["M9", 232.313, 20.205],
    ["M9", 226.063, 10.205],
    ["M9", 226.063, 15.205],
    ["M9", 226.063, 20.205],
    ["M9", 232.313, 110.205],
    ["M9", 232.313, 115.205],
    ["M9", 232.313, 120.205],
    ["M9", 226.063, 110.205],
    ["M9", 226.063, 115.205],
    ["M9", 226.063, 120.205],
    ["M9", 282.313, 60.205],
    ["M9", 282.313, 65.205],
    ["M9", 282.313, 70.205],
    ["M9", 276.063, 60.205],
    ["M9", 276.063, 65.205],
    ["M9", 276.063, 70.205],
    ["M9", 332.313, 10.205],
    ["M9", 332.313, 15.205],
    ["M9", 332.313, 20.205],
    ["M9", 326.063, 10.205],
    ["M9", 326.063, 15.205],
    ["M9", 326.063, 20.205],
    ["M9", 332.313, 110.205],
    ["M9", 332.313, 115.205],
    ["M9", 332.313, 120.205],
    ["M9", 326.063, 110.205],
    ["M9", 326.063, 115.205],
    ["M9", 326.063, 120.205],
    ["M9", 382.313, 60.205],
    ["M9", 382.313, 65.205],
    ["M9", 382.313, 70.205],
    ["M9", 376.063, 60.205],
    ["M9", 376.063, 65.205],
    ["M9", 376.063, 70.205],
    ["M9", 432.313, 10.205],
    ["M9", 432.313, 15.205],
    ["M9", 432.313, 20.205],
    ["M9", 426.063, 10.205],
    ["M9", 426.063, 15.205],
    ["M9", 426.063, 20.205],
    ["M9", 432.313, 110.205],
    ["M9", 432.313, 115.205],
    ["M9", 432.313, 120.205],
    ["M9", 426.063, 110.205],
    ["M9", 426.063, 115.205],
    ["M9", 426.063, 120.205],
    ["M9", 482.313, 60.205],
    ["M9", 482.313, 65.205],
    ["M9", 482.313, 70.205],
    ["M9", 476.063, 60.205],
    ["M9", 476.063, 65.205],
    ["M9", 476.063, 70.205],
    ["M9", 532.313, 10.205],
    ["M9", 532.313, 15.205],
    ["M9", 532.313, 20.205],
    ["M9", 526.063, 10.205],
    ["M9", 526.063, 15.205],
    ["M9", 526.063, 20.205],
    ["M9", 532.313, 110.205],
    ["M9", 532.313, 115.205],
    ["M9", 532.313, 120.205],
    ["M9", 526.063, 110.205],
    ["M9", 526.063, 115.205],
    ["M9", 526.063, 120.205],
    ["M9", 582.313, 60.205],
    ["M9", 582.313, 65.205],
    ["M9", 582.313, 70.205],
    ["M9", 576.063, 60.205],
    ["M9", 576.063, 65.205],
    ["M9", 576.063, 70.205],
    ["M9", 632.313, 10.205],
    ["M9", 632.313, 15.205],
    ["M9", 632.313, 20.205],
    ["M9", 626.063, 10.205],
    ["M9", 626.063, 15.205],
    ["M9", 626.063, 20.205],
    ["M9", 632.313, 110.205],
    ["M9", 632.313, 115.205],
    ["M9", 632.313, 120.205],
    ["M9", 626.063, 110.205],
    ["M9", 626.063, 115.205],
    ["M9", 626.063, 120.205],
]
sources.VSS = [
    ["M9", 35.438, 60.205],
    ["M9", 35.438, 65.205],
    ["M9", 35.438, 70.205],
    ["M9", 29.188, 60.205],
    ["M9", 29.188, 65.205],
    ["M9", 29.188, 70.205],
    ["M9", 85.438, 10.205],
    ["M9", 85.438, 15.205],
    ["M9", 85.438, 20.205],
    ["M9", 79.188, 10.205],
    ["M9", 79.188, 15.205],
    ["M9", 79.188, 20.205],
    ["M9", 85.438, 110.205],
    ["M9", 85.438, 115.205],
    ["M9", 85.438, 120.205],
    ["M9", 79.188, 110.205],
    ["M9", 79.188, 115.205],
    ["M9", 79.188, 120.205],
    ["M9", 135.438, 60.205],
    ["M9", 135.438, 65.205],
    ["M9", 135.438, 70.205],
    ["M9", 129.188, 60.205],
    ["M9", 129.188, 65.205],
    ["M9", 129.188, 70.205],
    ["M9", 185.438, 10.205],
    ["M9", 185.438, 15.205],
    ["M9", 185.438, 20.205],
    ["M9", 179.188, 10.205],
    ["M9", 179.188, 15.205],
    ["M9", 179.188, 20.205],
    ["M9", 185.438, 110.205],
    ["M9", 185.438, 115.205],
    ["M9", 185.438, 120.205],
    ["M9", 179.188, 110.205],
    ["M9", 179.188, 115.205],
    ["M9", 179.188, 120.205],
    ["M9", 235.438, 60.205],
    ["M9", 235.438, 65.205],
    ["M9", 235.438, 70.205],
    ["M9", 229.188, 60.205],
    ["M9", 229.188, 65.205],
    ["M9", 229.188, 70.205],
    ["M9", 285.438, 10.205],
    ["M9", 285.438, 15.205],
    ["M9", 285.438, 20.205],
    ["M9", 279.188, 10.205],
    ["M9", 279.188, 15.205],
    ["M9", 279.188, 20.205],
    ["M9", 285.438, 110.205],
    ["M9", 285.438, 115.205],
    ["M9", 285.438, 120.205],
    ["M9", 279.188, 110.205],
    ["M9", 279.188, 115.205],
    ["M9", 279.188, 120.205],
    ["M9", 335.438, 60.205],
    ["M9", 335.438, 65.205],
    ["M9", 335.438, 70.205],
    ["M9", 329.188, 60.205],
    ["M9", 329.188, 65.205],
    ["M9", 329.188, 70.205],
    ["M9", 385.438, 10.205],
    ["M9", 385.438, 15.205],
    ["M9", 385.438, 20.205],
    ["M9", 379.188, 10.205],
    ["M9", 379.188, 15.205],
    ["M9", 379.188, 20.205],
    ["M9", 385.438, 110.205],
    ["M9", 385.438, 115.205],
    ["M9", 385.438, 120.205],
    ["M9", 379.188, 110.205],
    ["M9", 379.188, 115.205],
    ["M9", 379.188, 120.205],
    ["M9", 435.438, 60.205],
    ["M9", 435.438, 65.205],
    ["M9", 435.438, 70.205],
    ["M9", 429.188, 60.205],
    ["M9", 429.188, 65.205],
    ["M9", 429.188, 70.205],
    ["M9", 485.438, 10.205],
    ["M9", 485.438, 15.205],
    ["M9", 485.438, 20.205],
    ["M9", 479.188, 10.205],
    ["M9", 479.188, 15.205],
    ["M9", 479.188, 20.205],
    ["M9", 485.438, 110.205],
    ["M9", 485.438, 115.205],
    ["M9", 485.438, 120.205],
    ["M9", 479.188, 110.205],
    ["M9", 479.188, 115.205],
    ["M9", 479.188, 120.205],
    ["M9", 535.438, 60.205],
    ["M9", 535.438, 65.205],
    ["M9", 535.438, 70.205],
    ["M9", 529.188, 60.205],
    ["M9", 529.188, 65.205],
    ["M9", 529.188, 70.205],
    ["M9", 585.438, 10.205],
    ["M9", 585.438, 15.205],
    ["M9", 585.438, 20.205],
    ["M9", 579.188, 10.205],
    ["M9", 579.188, 15.205],
    ["M9", 579.188, 20.205],
    ["M9", 585.438, 110.205],
    ["M9", 585.438, 115.205],
    ["M9", 585.438, 120.205],
    ["M9", 579.188, 110.205],
    ["M9", 579.188, 115.205],
    ["M9", 579.188, 120.205],
    ["M9", 635.438, 60.205],
    ["M9", 635.438, 65.205],
    ["M9", 635.438, 70.205],
    ["M9", 629.188, 60.205],
    ["M9", 629.188, 65.205],
    ["M9", 629.188, 70.205],
]
# End of bump feed points