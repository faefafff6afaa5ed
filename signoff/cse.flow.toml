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
    "u_apb.cmd_req_reg", "u_apb.done_ack_reg", "u_apb.done_req_reg", "u_apb.flush_ack_reg", "u_apb.flush_req_reg"]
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
