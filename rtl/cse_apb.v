// APB slave with its crossings to the core. The configuration registers
// live on the APB side; after a write, after an APB reset and whenever the
// core asks (its copy is not valid), the whole configuration is copied to
// the core's shadow registers by one four-phase handshake with the data
// held. MIG_CMD and OWNER accesses go to the core by a second handshake
// and stretch the transfer until the answer, held by the core, arrives.
// Migration done comes back by a third handshake; single bits cross
// through cse_sync. After an APB reset a fourth handshake waits until the
// core's command port is idle before any transfer is answered.
module cse_apb (
  input  wire        pclk,
  input  wire        presetn,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output reg  [15:0] cfg_rto,
  output reg  [11:0] cfg_rate_ai,
  output reg  [11:0] cfg_rate_min,
  output reg  [11:0] cfg_rate_max,
  output reg  [2:0]  cfg_retry_max,
  output reg  [15:0] cfg_window,
  output reg         cfg_valid,

  input  wire        engine_ready,
  input  wire        mig_active,

  output wire        cmd_start,
  output wire        cmd_read,
  output wire [7:0]  cmd_bucket,
  output wire [2:0]  cmd_tile,
  input  wire        cmd_answer,
  input  wire        cmd_refused,
  input  wire [2:0]  cmd_owner,

  input  wire        mig_done,
  output wire        done_pending
);

  localparam [31:0] ID_VALUE = 32'h0C5E0100;

  localparam [15:0] RTO_RESET = 16'h0100;
  localparam [11:0] RATE_AI_RESET = 12'h010;
  localparam [11:0] RATE_MIN_RESET = 12'h010;
  localparam [11:0] RATE_MAX_RESET = 12'hFFF;
  localparam [2:0]  RETRY_MAX_RESET = 3'd7;
  localparam [15:0] WINDOW_RESET = 16'h0400;

  // -------------------------------------------------------------------
  // APB domain
  // -------------------------------------------------------------------

  wire apb_rst_n;

  cse_sync u_sync_presetn (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  // core status and handshake returns
  reg  cfg_req;
  reg  cmd_req;
  reg  flush_req;
  reg  done_ack;
  wire core_ready_sync;
  wire mig_active_sync;
  wire cfg_valid_sync;
  wire cfg_ack_sync;
  wire cmd_ack_sync;
  wire flush_ack_sync;
  wire done_req_sync;
  reg  cfg_ack;
  reg  cmd_ack;
  reg  flush_ack;
  reg  done_req;

  cse_sync u_sync_ready (
    .clk (pclk),
    .d   (engine_ready),
    .q   (core_ready_sync)
  );

  cse_sync u_sync_active (
    .clk (pclk),
    .d   (mig_active),
    .q   (mig_active_sync)
  );

  cse_sync u_sync_cfg_valid (
    .clk (pclk),
    .d   (cfg_valid),
    .q   (cfg_valid_sync)
  );

  cse_sync u_sync_cfg_ack (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  cse_sync u_sync_cmd_ack (
    .clk (pclk),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  cse_sync u_sync_flush_ack (
    .clk (pclk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  cse_sync u_sync_done_req (
    .clk (pclk),
    .d   (done_req),
    .q   (done_req_sync)
  );

  // Input register
  // Every APB input passes a register before any logic, so that the port
  // budget, half of the capturing clock's period, holds in capture mode,
  // where this domain runs on the core clock. A plain transfer therefore
  // has one wait state: its setup phase is seen in the access phase.
  reg        psel_q;
  reg        penable_q;
  reg        pwrite_q;
  reg [9:0]  word;
  reg [15:0] pwdata_q;

  always @(posedge pclk) begin
    psel_q <= psel;
    penable_q <= penable;
    pwrite_q <= pwrite;
    word <= paddr[11:2];
    pwdata_q <= pwdata[15:0];
  end

  // A transfer starts on psel alone, so one whose setup phase fell in reset
  // is still answered after wait states. The register still shows a
  // transfer's access phase in the cycle after its answer; that transfer
  // stays answered until the register shows penable low.
  reg  answered;
  wire setup = psel_q & ~pready & ~(answered & penable_q);
  wire access_end = psel_q & penable_q & pready;

  always @(posedge pclk)
    answered <= apb_rst_n & (access_end | (answered & penable_q));

  // address decode

  wire sel_rto = (word == 10'h004);
  wire sel_rate_ai = (word == 10'h005);
  wire sel_rate_min = (word == 10'h006);
  wire sel_rate_max = (word == 10'h007);
  wire sel_retry_max = (word == 10'h008);
  wire sel_window = (word == 10'h009);
  wire sel_mig_cmd = (word == 10'h010);
  wire sel_mig_status = (word == 10'h011);
  wire sel_owner = (word[9:8] == 2'b01);

  wire core_access = (sel_mig_cmd & pwrite_q) | (sel_owner & ~pwrite_q);

  // configuration registers, one gated group each
  reg [15:0] rto;
  reg [11:0] rate_ai;
  reg [11:0] rate_min;
  reg [11:0] rate_max;
  reg [2:0]  retry_max;
  reg [15:0] window;

  wire       reg_write = access_end & pwrite_q;
  wire [5:0] reg_en = {6{~apb_rst_n}} | ({6{reg_write}} & {sel_window, sel_retry_max, sel_rate_max,
                                                             sel_rate_min, sel_rate_ai, sel_rto});
  wire [5:0] reg_clk;

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : g_reg_gate
      cse_clock_gate u_gate_reg (
        .clk     (pclk),
        .en      (reg_en[g]),
        .test_en (scan_en),
        .gclk    (reg_clk[g])
      );
    end
  endgenerate

  always @(posedge reg_clk[0])
    rto <= apb_rst_n ? pwdata_q[15:0] : RTO_RESET;

  always @(posedge reg_clk[1])
    rate_ai <= apb_rst_n ? pwdata_q[11:0] : RATE_AI_RESET;

  always @(posedge reg_clk[2])
    rate_min <= apb_rst_n ? pwdata_q[11:0] : RATE_MIN_RESET;

  always @(posedge reg_clk[3])
    rate_max <= apb_rst_n ? pwdata_q[11:0] : RATE_MAX_RESET;

  always @(posedge reg_clk[4])
    retry_max <= apb_rst_n ? pwdata_q[2:0] : RETRY_MAX_RESET;

  always @(posedge reg_clk[5])
    window <= apb_rst_n ? pwdata_q[15:0] : WINDOW_RESET;

  // migration status
  reg mig_busy;
  reg mig_done_flag;
  reg mig_refused_flag;
  reg mig_active_seen;

  wire done_seen = done_req_sync & ~done_ack;

  // transfer
  localparam [1:0] T_IDLE = 2'd0;
  localparam [1:0] T_CMD_START = 2'd1;
  localparam [1:0] T_CMD_WAIT = 2'd2;
  localparam [1:0] T_FLUSH = 2'd3;

  reg [1:0] transfer;
  reg       cmd_hold_read;
  reg [7:0] cmd_hold_bucket;
  reg [2:0] cmd_hold_tile;

  reg        rsp_refused;
  reg [2:0]  rsp_owner;

  wire cmd_accepted = (transfer == T_CMD_WAIT) & cmd_ack_sync & ~cmd_hold_read & ~rsp_refused;
  wire cmd_refused_now = (transfer == T_CMD_WAIT) & cmd_ack_sync & ~cmd_hold_read & rsp_refused;

  reg [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {30'd0, mig_busy, core_ready_sync};
      10'h004: read_value = {16'd0, rto};
      10'h005: read_value = {20'd0, rate_ai};
      10'h006: read_value = {20'd0, rate_min};
      10'h007: read_value = {20'd0, rate_max};
      10'h008: read_value = {29'd0, retry_max};
      10'h009: read_value = {16'd0, window};
      10'h011: read_value = {29'd0, mig_refused_flag, mig_done_flag, mig_busy};
      default: read_value = 32'd0;
    endcase
  end

  // A reset can withdraw a command that the core has already started. The
  // flush handshake ends only once the core has finished it, so no transfer
  // is answered before busy shows what that command did, and the command
  // fields stay put while the core may still load them. The bus drops psel
  // two cycles before the synchronised reset acts, and the next transfer can
  // be in its access phase by then: a transfer whose psel has gone is given
  // up at once, and an answer already raised for it is taken back.
  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      transfer <= T_FLUSH;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      cmd_req <= 1'b0;
      flush_req <= 1'b1;
    end else begin
      case (transfer)
        T_IDLE: begin
          if (access_end | (pready & ~psel_q)) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
          end else if (setup & core_access & ~core_ready_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (setup & core_access) begin
            transfer <= T_CMD_START;
          end else if (setup) begin
            pready <= 1'b1;
            pslverr <= 1'b0;
            prdata <= pwrite_q ? 32'd0 : read_value;
          end
        end
        T_CMD_START: begin
          if (!psel_q) begin
            flush_req <= 1'b1;
            transfer <= T_FLUSH;
          end else if (!cmd_ack_sync) begin
            cmd_req <= 1'b1;
            transfer <= T_CMD_WAIT;
          end
        end
        T_FLUSH: begin
          if (flush_ack_sync)
            flush_req <= 1'b0;
          else if (!flush_req)
            transfer <= T_IDLE;
        end
        default: begin
          if (!psel_q) begin
            cmd_req <= 1'b0;
            flush_req <= 1'b1;
            transfer <= T_FLUSH;
          end else if (cmd_ack_sync) begin
            cmd_req <= 1'b0;
            transfer <= T_IDLE;
            pready <= 1'b1;
            pslverr <= ~cmd_hold_read & rsp_refused;
            prdata <= cmd_hold_read ? {29'd0, rsp_owner} : 32'd0;
          end
        end
      endcase
    end
  end

  // command fields, held while cmd_req is high
  wire cmd_hold_clk;

  cse_clock_gate u_gate_cmd_hold (
    .clk     (pclk),
    .en      ((transfer == T_IDLE) & setup & core_access),
    .test_en (scan_en),
    .gclk    (cmd_hold_clk)
  );

  always @(posedge cmd_hold_clk) begin
    cmd_hold_read <= ~pwrite_q;
    cmd_hold_bucket <= sel_owner ? word[7:0] : pwdata_q[7:0];
    cmd_hold_tile <= pwdata_q[10:8];
  end

  // MIG_STATUS and done handshake
  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      mig_busy <= mig_active_sync;
      mig_done_flag <= 1'b0;
      mig_refused_flag <= 1'b0;
      mig_active_seen <= mig_active_sync;
      done_ack <= 1'b0;
    end else begin
      done_ack <= done_req_sync;
      mig_active_seen <= mig_active_sync;
      if (cmd_accepted | (mig_active_sync & ~mig_active_seen))
        mig_busy <= 1'b1;
      else if (done_seen | ~core_ready_sync)
        mig_busy <= 1'b0;
      if (done_seen)
        mig_done_flag <= 1'b1;
      else if (access_end & pwrite_q & sel_mig_status & pwdata_q[1])
        mig_done_flag <= 1'b0;
      if (cmd_refused_now)
        mig_refused_flag <= 1'b1;
      else if (access_end & pwrite_q & sel_mig_status & pwdata_q[2])
        mig_refused_flag <= 1'b0;
    end
  end

  // configuration copy request
  reg        cfg_dirty;
  reg [70:0] cfg_hold;

  wire cfg_write = access_end & pwrite_q & (sel_rto | sel_rate_ai | sel_rate_min |
                                          sel_rate_max | sel_retry_max | sel_window);

  wire cfg_send = ~cfg_req & ~cfg_ack_sync & cfg_dirty;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (cfg_write | ~cfg_valid_sync)
        cfg_dirty <= 1'b1;
      else if (cfg_send)
        cfg_dirty <= 1'b0;
      if (cfg_send)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;
    end
  end

  wire cfg_hold_clk;

  cse_clock_gate u_gate_cfg_hold (
    .clk     (pclk),
    .en      (cfg_send),
    .test_en (scan_en),
    .gclk    (cfg_hold_clk)
  );

  always @(posedge cfg_hold_clk)
    cfg_hold <= {rto, rate_ai, rate_min, rate_max, retry_max, window};

  // -------------------------------------------------------------------
  // Core domain
  // -------------------------------------------------------------------

  wire cfg_req_sync;
  wire cmd_req_sync;
  wire done_ack_sync;

  cse_sync u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  cse_sync u_sync_cmd_req (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_sync)
  );

  cse_sync u_sync_done_ack (
    .clk (clk),
    .d   (done_ack),
    .q   (done_ack_sync)
  );

  // Configuration shadows. An acknowledge that is high when the core
  // resets stays high until the request falls, so the APB side always
  // sees a complete handshake and never samples data that is changing.
  wire cfg_capture = rst_n & cfg_req_sync & ~cfg_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= cfg_ack & cfg_req_sync;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_capture)
        cfg_valid <= 1'b1;
    end
  end

  wire shadow_clk;

  cse_clock_gate u_gate_shadow (
    .clk     (clk),
    .en      (~rst_n | cfg_capture),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (!rst_n) begin
      cfg_rto <= RTO_RESET;
      cfg_rate_ai <= RATE_AI_RESET;
      cfg_rate_min <= RATE_MIN_RESET;
      cfg_rate_max <= RATE_MAX_RESET;
      cfg_retry_max <= RETRY_MAX_RESET;
      cfg_window <= WINDOW_RESET;
    end else begin
      {cfg_rto, cfg_rate_ai, cfg_rate_min, cfg_rate_max, cfg_retry_max, cfg_window} <= cfg_hold;
    end
  end

  // command endpoint
  // A command whose request falls before its answer was withdrawn by an APB
  // reset. Its answer raises no acknowledge, which the next request would
  // otherwise take for its own.
  reg cmd_issued;
  reg cmd_withdrawn;

  assign cmd_start = rst_n & cmd_req_sync & ~cmd_ack & ~cmd_issued;
  assign cmd_read = cmd_hold_read;
  assign cmd_bucket = cmd_hold_bucket;
  assign cmd_tile = cmd_hold_tile;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= cmd_ack & cmd_req_sync;
      cmd_issued <= 1'b0;
      cmd_withdrawn <= 1'b0;
    end else begin
      if (cmd_start)
        cmd_issued <= 1'b1;
      else if (cmd_answer)
        cmd_issued <= 1'b0;
      if (cmd_start | cmd_answer)
        cmd_withdrawn <= 1'b0;
      else if (cmd_issued & ~cmd_req_sync)
        cmd_withdrawn <= 1'b1;
      if (cmd_answer & cmd_req_sync & ~cmd_withdrawn)
        cmd_ack <= 1'b1;
      else if (!cmd_req_sync)
        cmd_ack <= 1'b0;
    end
  end

  // flush acknowledge, raised once no command is requested, running or
  // acknowledged
  wire flush_req_sync;

  cse_sync u_sync_flush_req (
    .clk (clk),
    .d   (flush_req),
    .q   (flush_req_sync)
  );

  always @(posedge clk)
    flush_ack <= flush_req_sync & (flush_ack | (~cmd_req_sync & ~cmd_issued & ~cmd_ack));

  // answer, held while cmd_ack is high and kept across a core reset
  wire rsp_clk;

  cse_clock_gate u_gate_rsp (
    .clk     (clk),
    .en      (rst_n & cmd_answer),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always @(posedge rsp_clk) begin
    rsp_refused <= cmd_refused;
    rsp_owner <= cmd_owner;
  end

  // done request
  // Done waits until the command handshake has ended. A command that moves
  // nothing is done in the cycle of its answer, and APB must see the answer
  // first or it would set busy again after done.
  reg done_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_wait <= 1'b0;
    end else if (mig_done) begin
      done_wait <= 1'b1;
    end else if (~cmd_ack & ~cmd_req_sync) begin
      done_wait <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_req <= 1'b0;
    end else if (done_wait & ~cmd_ack & ~cmd_req_sync) begin
      done_req <= 1'b1;
    end else if (done_ack_sync) begin
      done_req <= 1'b0;
    end
  end

  assign done_pending = done_wait | done_req | done_ack_sync;

endmodule
