// Connection state engine testbench
`timescale 1ns/1ps

module cse_tb_stream #(
  parameter INDEX = 0
) (
  input  wire         clk,
  input  wire [7:0]   phase,
  input  wire [7:0]   drop_below,
  input  wire         hold,
  input  wire         flow_clear,
  input  wire [7:0]   held_a,
  input  wire [7:0]   held_b,
  input  wire         ready,
  output reg          valid,
  output reg  [127:0] data,
  output reg          waiting,
  output reg          loaded_ok,
  output reg  [31:0]  accepted,
  output reg  [31:0]  longest_stall,
  output reg  [10:0]  stalled_conn,
  output reg  [31:0]  held_taken,
  output reg  [31:0]  held_stall
);

  localparam DEPTH = 8192;

  reg [159:0] events [0:DEPTH-1];
  reg [159:0] entry;
  string test;
  string cases;
  integer i;
  integer idx = 0;
  integer gap_left = 0;
  integer stall = 0;
  reg loaded = 1'b0;
  reg offered = 1'b0;
  real period_ns;
  real settle_ns;
  reg [127:0] settled;

  wire held_head = data[7:0] == held_a || data[7:0] == held_b;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    settle_ns = 0.75 * period_ns;
    held_taken = 0;
    held_stall = 0;
    for (i = 0; i < DEPTH; i = i + 1)
      events[i] = 160'd0;
    $readmemh($sformatf("%s/cse_%s.s%0d.hex", cases, test, INDEX), events);
    loaded_ok = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1)
      if (events[i][143:140] == 4'hF)
        loaded_ok = 1'b1;
    valid = 1'b0;
    data = 128'd0;
    settled = 128'd0;
    waiting = 1'b1;
    accepted = 0;
    longest_stall = 0;
  end

  always @(posedge clk) begin
    if (valid && ready) begin
      accepted <= accepted + 1;
      idx = idx + 1;
      offered = 1'b0;
      loaded = 1'b0;
    end

    // stall statistics for the flow checks; a stall behind an event of a held
    // bucket is only allowed once four such events fill the hold queue
    if (flow_clear) begin
      held_taken <= 0;
      held_stall <= 0;
    end
    else if (valid && ready && held_head)
      held_taken <= held_taken + 1;
    else if (valid && !ready && held_head && held_taken < 4 && stall + 1 > held_stall)
      held_stall <= stall + 1;
    if (flow_clear) begin
      stall = 0;
      longest_stall <= 0;
    end
    else if (valid && !ready) begin
      stall = stall + 1;
      if (stall > longest_stall) begin
        longest_stall <= stall;
        stalled_conn <= data[10:0];
      end
    end
    else
      stall = 0;

    entry = events[idx];
    if (hold) begin
      offered = 1'b0;
      loaded = 1'b0;
    end
    else if (entry[143:140] == 4'hF) begin
      offered = 1'b0;
      waiting <= 1'b1;
    end
    else if (entry[151:144] < drop_below) begin
      // lost to a core reset before it was sent
      idx = idx + 1;
      offered = 1'b0;
      loaded = 1'b0;
    end
    else if (entry[151:144] > phase) begin
      offered = 1'b0;
      waiting <= 1'b1;
    end
    else begin
      waiting <= 1'b0;
      if (!offered) begin
        if (!loaded) begin
          gap_left = entry[159:152];
          loaded = 1'b1;
        end
        if (gap_left > 0)
          gap_left = gap_left - 1;
        else
          offered = 1'b1;
      end
    end
    valid <= offered;
    settled <= offered ? entry[127:0] : {$urandom, $urandom, $urandom, $urandom};
  end

  // Only the rising edge may matter. A new event's data carry junk from the
  // edge until the last quarter of the cycle, and junk stands on the data
  // while valid is low. An event that waits for ready keeps its data.
  always @(posedge clk) begin
    if (!(valid && !ready)) begin
      data <= {$urandom, $urandom, $urandom, $urandom};
      #(settle_ns);
      data <= settled;
    end
  end

endmodule

module cse_tb;

  localparam EXP_DEPTH = 32768;
  localparam SCRIPT_DEPTH = 1024;
  localparam RESET_WINDOW = 8;
  localparam CLEAR_CYCLES = 256;
  localparam WATCHDOG_CYCLES = 300000;

  localparam CMD_APB_WRITE = 8'h01;
  localparam CMD_APB_READ = 8'h02;
  localparam CMD_WAIT = 8'h03;
  localparam CMD_GO = 8'h04;
  localparam CMD_WAIT_DRIVERS = 8'h05;
  localparam CMD_CORE_RESET = 8'h06;
  localparam CMD_APB_RESET = 8'h07;
  localparam CMD_READY = 8'h08;
  localparam CMD_WAIT_CORE_READY = 8'h09;
  localparam CMD_MIGRATE = 8'h0A;
  localparam CMD_MIGRATE_WAIT = 8'h0B;
  localparam CMD_WAIT_IDLE = 8'h0C;
  localparam CMD_MEASURE_START = 8'h0D;
  localparam CMD_MEASURE_STOP = 8'h0E;
  localparam CMD_FLOW_START = 8'h0F;
  localparam CMD_FLOW_STOP = 8'h10;
  localparam CMD_TEST_MODE = 8'h11;
  localparam CMD_SHARE_START = 8'h12;
  localparam CMD_SHARE_STOP = 8'h13;
  localparam CMD_APB_CUT = 8'h14;
  localparam CMD_MIGRATE_CHECK = 8'h15;
  localparam CMD_CUT_STATUS = 8'h16;
  localparam CMD_CUT_OUTCOME = 8'h17;
  localparam CMD_APB_STRETCH = 8'h18;
  localparam CMD_END = 8'hFF;

  // clocks and run selection
  real period_ns;
  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  string test;
  string cases;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 100 MHz configuration clock, slightly off so that it drifts against clk;
  // a stretch lengthens one low phase, so that a sweep can move the APB
  // clock's edges against clk in steps shorter than its period
  real apb_stretch_ns = 0.0;
  integer apb_pclk_falls = 0;

  initial begin
    #3.3;
    forever begin
      #5.02 apb_pclk = ~apb_pclk;
      if (!apb_pclk) begin
        apb_pclk_falls = apb_pclk_falls + 1;
        if (apb_stretch_ns > 0.0) begin
          #(apb_stretch_ns);
          apb_stretch_ns = 0.0;
        end
      end
    end
  end

  // device under test
  reg          rst_n = 1'b0;
  wire         rx_evt_valid;
  wire         rx_evt_ready;
  wire [127:0] rx_evt_data;
  wire         ack_evt_valid;
  wire         ack_evt_ready;
  wire [127:0] ack_evt_data;
  wire         tx_evt_valid;
  wire         tx_evt_ready;
  wire [127:0] tx_evt_data;
  wire         act0_valid;
  reg          act0_ready = 1'b0;
  wire [95:0]  act0_data;
  wire         act1_valid;
  reg          act1_ready = 1'b0;
  wire [95:0]  act1_data;
  reg          apb_presetn = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          test_mode = 1'b0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [31:0]  scan_out;

  cse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_evt_valid  (rx_evt_valid),
    .rx_evt_ready  (rx_evt_ready),
    .rx_evt_data   (rx_evt_data),
    .ack_evt_valid (ack_evt_valid),
    .ack_evt_ready (ack_evt_ready),
    .ack_evt_data  (ack_evt_data),
    .tx_evt_valid  (tx_evt_valid),
    .tx_evt_ready  (tx_evt_ready),
    .tx_evt_data   (tx_evt_data),
    .act0_valid    (act0_valid),
    .act0_ready    (act0_ready),
    .act0_data     (act0_data),
    .act1_valid    (act1_valid),
    .act1_ready    (act1_ready),
    .act1_data     (act1_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_phase    (2'b00),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // failure reporting
  integer cycle = 0;
  reg failed = 1'b0;

  task fail(input string reason);
    begin
      if (!failed)
        $display("BENCH FAIL %s: cycle %0d: %s", test, cycle, reason);
      failed = 1'b1;
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: run did not finish");
  end

  // event streams
  reg  [7:0] phase = 8'd0;
  reg  [7:0] drop_below = 8'd0;
  reg        hold = 1'b1;
  reg        flow_clear = 1'b0;
  wire [2:0] waiting;
  wire [2:0] loaded_ok;
  wire [31:0] accepted [0:2];
  wire [31:0] longest_stall [0:2];
  wire [10:0] stalled_conn [0:2];
  wire [31:0] held_taken [0:2];
  wire [31:0] held_stall [0:2];
  reg  [7:0]  held_a = 8'd0;
  reg  [7:0]  held_b = 8'd0;

  cse_tb_stream #(.INDEX(0)) rx_stream (
    .clk (clk), .phase (phase), .drop_below (drop_below), .hold (hold), .flow_clear (flow_clear), .ready (rx_evt_ready),
    .valid (rx_evt_valid), .data (rx_evt_data), .waiting (waiting[0]), .loaded_ok (loaded_ok[0]),
    .accepted (accepted[0]), .longest_stall (longest_stall[0]),
    .stalled_conn (stalled_conn[0]),
    .held_a (held_a), .held_b (held_b), .held_taken (held_taken[0]), .held_stall (held_stall[0]));

  cse_tb_stream #(.INDEX(1)) ack_stream (
    .clk (clk), .phase (phase), .drop_below (drop_below), .hold (hold), .flow_clear (flow_clear), .ready (ack_evt_ready),
    .valid (ack_evt_valid), .data (ack_evt_data), .waiting (waiting[1]), .loaded_ok (loaded_ok[1]),
    .accepted (accepted[1]), .longest_stall (longest_stall[1]),
    .stalled_conn (stalled_conn[1]),
    .held_a (held_a), .held_b (held_b), .held_taken (held_taken[1]), .held_stall (held_stall[1]));

  cse_tb_stream #(.INDEX(2)) tx_stream (
    .clk (clk), .phase (phase), .drop_below (drop_below), .hold (hold), .flow_clear (flow_clear), .ready (tx_evt_ready),
    .valid (tx_evt_valid), .data (tx_evt_data), .waiting (waiting[2]), .loaded_ok (loaded_ok[2]),
    .accepted (accepted[2]), .longest_stall (longest_stall[2]),
    .stalled_conn (stalled_conn[2]),
    .held_a (held_a), .held_b (held_b), .held_taken (held_taken[2]), .held_stall (held_stall[2]));

  // expected actions, grouped by connection
  reg [127:0] expect_mem [0:EXP_DEPTH-1];
  reg [95:0]  script [0:SCRIPT_DEPTH-1];
  integer first_of [0:2047];
  integer end_of [0:2047];
  integer next_of [0:2047];
  integer phase_total [0:255];
  integer phase_seen [0:255];
  integer expect_count;
  integer script_count;
  integer i;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    for (i = 0; i < EXP_DEPTH; i = i + 1)
      expect_mem[i] = 128'd0;
    for (i = 0; i < SCRIPT_DEPTH; i = i + 1)
      script[i] = 96'd0;
    $readmemh({cases, "/cse_", test, ".exp.hex"}, expect_mem);
    $readmemh({cases, "/cse_", test, ".script.hex"}, script);
    expect_count = -1;
    for (i = 0; i < EXP_DEPTH && expect_count < 0; i = i + 1)
      if (expect_mem[i][127])
        expect_count = i;
    script_count = -1;
    for (i = 0; i < SCRIPT_DEPTH && script_count < 0; i = i + 1)
      if (script[i][95:88] == CMD_END)
        script_count = i;
    for (i = 0; i < 2048; i = i + 1) begin
      first_of[i] = 0;
      end_of[i] = 0;
    end
    for (i = 0; i < 256; i = i + 1) begin
      phase_total[i] = 0;
      phase_seen[i] = 0;
    end
    if (expect_count > 0) begin
      for (i = expect_count - 1; i >= 0; i = i - 1)
        first_of[expect_mem[i][10:0]] = i;
      for (i = 0; i < expect_count; i = i + 1) begin
        end_of[expect_mem[i][10:0]] = i + 1;
        phase_total[expect_mem[i][119:112]] = phase_total[expect_mem[i][119:112]] + 1;
      end
    end
    for (i = 0; i < 2048; i = i + 1)
      next_of[i] = first_of[i];
  end

  // action streams: ready always, in a per mille of cycles at random, never,
  // or in one cycle of every ready_period
  reg [1:0]  ready_mode [0:1];
  integer    ready_permille [0:1];
  integer    ready_period [0:1];
  reg [31:0] lfsr0 = 32'h2545_F491;
  reg [31:0] lfsr1 = 32'h9E37_79B9;
  initial begin
    ready_mode[0] = 2'd0;
    ready_mode[1] = 2'd0;
    ready_permille[0] = 1000;
    ready_permille[1] = 1000;
    ready_period[0] = 1;
    ready_period[1] = 1;
  end

  always @(posedge clk) begin
    lfsr0 <= {lfsr0[30:0], lfsr0[31] ^ lfsr0[21] ^ lfsr0[1] ^ lfsr0[0]};
    lfsr1 <= {lfsr1[30:0], lfsr1[31] ^ lfsr1[21] ^ lfsr1[1] ^ lfsr1[0]};
    act0_ready <= ready_mode[0] == 2'd0 || (ready_mode[0] == 2'd1 && (lfsr0 % 1000) < ready_permille[0]) ||
                  (ready_mode[0] == 2'd3 && cycle % ready_period[0] == 0);
    act1_ready <= ready_mode[1] == 2'd0 || (ready_mode[1] == 2'd1 && (lfsr1 % 1000) < ready_permille[1]) ||
                  (ready_mode[1] == 2'd3 && cycle % ready_period[1] == 0);
  end

  // reset bookkeeping shared by the checkers
  integer check_phase = 0;
  integer reset_fall_cycle = 0;
  integer reset_rise_cycle = -1000000;
  reg     core_quiet = 1'b0;
  integer actions_total = 0;

  // action checker: every presented action is the next one of its connection
  reg        held_valid [0:1];
  reg [95:0] held_data [0:1];
  initial begin
    held_valid[0] = 1'b0;
    held_valid[1] = 1'b0;
  end

  task check_action(input integer stream, input [95:0] action, input accepted_now);
    integer conn;
    reg [127:0] expected;
    begin
      conn = action[10:0];
      while (next_of[conn] < end_of[conn] && expect_mem[next_of[conn]][119:112] < check_phase)
        next_of[conn] = next_of[conn] + 1;
      if (next_of[conn] >= end_of[conn])
        fail($sformatf("act%0d: unexpected action %h", stream, action));
      expected = expect_mem[next_of[conn]];
      if (expected[95:0] !== action)
        fail($sformatf("act%0d: action %h, expected %h next for connection %0d", stream, action,
                       expected[95:0], conn));
      if (!expected[96 + stream])
        fail($sformatf("act%0d: action %h on the wrong action stream", stream, action));
      if (accepted_now) begin
        next_of[conn] = next_of[conn] + 1;
        phase_seen[expected[119:112]] = phase_seen[expected[119:112]] + 1;
        actions_total = actions_total + 1;
      end
    end
  endtask

  // outputs mean nothing until the power-up reset has acted
  reg started = 1'b0;
  always @(posedge clk)
    if (cycle >= RESET_WINDOW)
      started <= 1'b1;

  always @(posedge clk) if (started) begin
    if (core_quiet && (act0_valid || act1_valid))
      fail("action presented while the core is in reset or clearing");
    if (cycle > reset_fall_cycle + RESET_WINDOW && rst_n == 1'b0 && (act0_valid || act1_valid))
      fail("action presented while rst_n is low");

    // a presented action stays until it is taken
    if (held_valid[0] && !(act0_valid && act0_data == held_data[0]) && cycle > reset_fall_cycle + RESET_WINDOW)
      fail("act0 dropped or changed an action before it was accepted");
    if (held_valid[1] && !(act1_valid && act1_data == held_data[1]) && cycle > reset_fall_cycle + RESET_WINDOW)
      fail("act1 dropped or changed an action before it was accepted");
    held_valid[0] = act0_valid && !act0_ready && rst_n;
    held_data[0] = act0_data;
    held_valid[1] = act1_valid && !act1_ready && rst_n;
    held_data[1] = act1_data;

    // two presented actions of one connection cannot both be next
    if (act0_valid && act1_valid && act0_data[10:0] == act1_data[10:0])
      fail($sformatf("connection %0d presented on both action streams at once", act0_data[10:0]));
    if (act0_valid)
      check_action(0, act0_data, act0_ready);
    if (act1_valid)
      check_action(1, act1_data, act1_ready);
  end

  // events may not be taken while the banks clear
  integer events_total;
  always @(posedge clk) if (started) begin
    if ((rx_evt_valid && rx_evt_ready) || (ack_evt_valid && ack_evt_ready) || (tx_evt_valid && tx_evt_ready)) begin
      if (cycle < reset_rise_cycle + CLEAR_CYCLES)
        fail("event accepted before the banks can have been cleared");
      if (cycle > reset_fall_cycle + RESET_WINDOW && rst_n == 1'b0)
        fail("event accepted while rst_n is low");
      if (cycle > reset_rise_cycle)
        core_quiet <= 1'b0;
    end
  end

  always @(*)
    events_total = accepted[0] + accepted[1] + accepted[2];

  // optional trace
  wire apb_clock_seen = test_mode ? clk : apb_pclk;
  reg verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");
  always @(posedge apb_clock_seen)
    if (verbose && (apb_psel || apb_pready || !apb_presetn))
      $display("%0d apb psel %b penable %b pwrite %b paddr %h pwdata %h pready %b prdata %h pslverr %b presetn %b",
               cycle, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_prdata,
               apb_pslverr, apb_presetn);
  always @(posedge clk)
    if (verbose) begin
      if (act0_valid && act0_ready)
        $display("%0d act0 %h", cycle, act0_data);
      if (act1_valid && act1_ready)
        $display("%0d act1 %h", cycle, act1_data);
    end

  // APB: transfers end on a rising edge with psel, penable and pready, of
  // apb_pclk or, in test mode, of clk
  integer     apb_count = 0;
  reg  [31:0] apb_rdata_seen = 32'd0;
  reg         apb_error_seen = 1'b0;
  always @(posedge apb_pclk) begin
    if (!test_mode && apb_psel && apb_penable && apb_pready) begin
      apb_count <= apb_count + 1;
      apb_rdata_seen <= apb_prdata;
      apb_error_seen <= apb_pslverr;
    end
  end

  always @(posedge clk) begin
    if (test_mode && apb_psel && apb_penable && apb_pready) begin
      apb_count <= apb_count + 1;
      apb_rdata_seen <= apb_prdata;
      apb_error_seen <= apb_pslverr;
    end
  end

  reg [31:0] apb_data;
  reg        apb_error;

  // set when a reset has just cut a transfer short: the next transfer's setup
  // phase is then in the first cycle after the reset
  reg        apb_now = 1'b0;

  // In test mode the master drives a tenth of a period after each rising edge of clk.
  task apb_test_mode_step;
    begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
  endtask

  task apb_access_test_mode(input write, input [11:0] addr, input [31:0] wdata);
    integer start;
    integer waited;
    begin
      if (apb_now)
        apb_now = 1'b0;
      else
        apb_test_mode_step;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      start = apb_count;
      apb_test_mode_step;
      apb_penable = 1'b1;
      waited = 0;
      apb_test_mode_step;
      while (apb_count == start) begin
        waited = waited + 1;
        if (waited > 2000)
          fail($sformatf("APB transfer to %h never ended in test mode", addr));
        apb_test_mode_step;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_data = apb_rdata_seen;
      apb_error = apb_error_seen;
    end
  endtask

  task apb_access(input write, input [11:0] addr, input [31:0] wdata);
    integer start;
    integer waited;
    begin
      if (test_mode)
        apb_access_test_mode(write, addr, wdata);
      else begin
        apb_now = 1'b0;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= addr;
        apb_pwdata <= wdata;
        start = apb_count;
        @(negedge apb_pclk);
        apb_penable <= 1'b1;
        waited = 0;
        @(negedge apb_pclk);
        while (apb_count == start) begin
          waited = waited + 1;
          if (waited > 200)
            fail($sformatf("APB transfer to %h never ended", addr));
          @(negedge apb_pclk);
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_data = apb_rdata_seen;
        apb_error = apb_error_seen;
      end
    end
  endtask

  // one transfer, from the next APB cycle or at once after a cut
  task apb_transfer(input write, input [11:0] addr, input [31:0] wdata);
    begin
      if (!apb_now)
        @(negedge apb_pclk);
      apb_access(write, addr, wdata);
    end
  endtask

  // A transfer cut short by an APB reset. apb_presetn falls delay clk cycles
  // after the setup phase starts, unless the transfer has ended by then, and
  // stays low for the given number of APB clock cycles. The next transfer
  // starts in the first cycle after the reset.
  reg cut_answered = 1'b0;

  task apb_cut(input write, input [11:0] addr, input [31:0] wdata, input integer delay, input integer cycles);
    integer start;
    integer falls;
    integer n;
    begin
      if (test_mode) begin
        apb_test_mode_step;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        start = apb_count;
        for (n = 1; n < delay && apb_count == start; n = n + 1) begin
          apb_test_mode_step;
          apb_penable = 1'b1;
        end
        if (apb_count == start)
          apb_test_mode_step;
        cut_answered = apb_count != start;
        apb_presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (cycles) apb_test_mode_step;
        apb_presetn = 1'b1;
      end
      else begin
        @(negedge apb_pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= addr;
        apb_pwdata <= wdata;
        start = apb_count;
        falls = apb_pclk_falls;
        for (n = 0; n < delay && apb_count == start; n = n + 1) begin
          @(negedge clk);
          if (apb_pclk_falls != falls)
            apb_penable <= 1'b1;
        end
        cut_answered = apb_count != start;
        apb_presetn = 1'b0;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        repeat (cycles) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      apb_now = 1'b1;
    end
  endtask

  // migration status polled until busy reads 0
  task wait_not_busy(input integer bound, input string what);
    integer since;
    begin
      since = cycle;
      apb_data = 32'd1;
      while (apb_data[0] !== 1'b0) begin
        apb_transfer(1'b0, 12'h044, 32'd0);
        if (apb_error !== 1'b0)
          fail($sformatf("MIG_STATUS read with pslverr %b %s", apb_error, what));
        if (cycle - since > bound)
          fail($sformatf("MIG_STATUS.busy still 1 after %0d cycles %s", cycle - since, what));
      end
    end
  endtask

  task check_owner(input [7:0] bucket, input [2:0] tile, input string what);
    begin
      apb_transfer(1'b0, 12'h400 + {2'd0, bucket, 2'd0}, 32'd0);
      if (apb_error !== 1'b0 || apb_data !== {29'd0, tile})
        fail($sformatf("OWNER[%h] reads %h with pslverr %b %s, expected tile %0d", bucket, apb_data, apb_error,
                       what, tile));
    end
  endtask

  task migrate_to(input [7:0] bucket, input [2:0] tile, input string what);
    begin
      apb_transfer(1'b1, 12'h040, {21'd0, tile, bucket});
      if (apb_error !== 1'b0)
        fail($sformatf("MIG_CMD bucket %h to tile %0d refused %s", bucket, tile, what));
    end
  endtask

  // a cut-short command: what the first transfers after the reset showed
  reg       cut_first_busy;
  reg [2:0] cut_first_owner;
  reg       cut_busy_fell;
  integer   cut_since;

  task cut_poll_status(input [7:0] bucket);
    begin
      apb_transfer(1'b0, 12'h044, 32'd0);
      if (apb_error !== 1'b0)
        fail($sformatf("MIG_STATUS read with pslverr %b after a reset cut a MIG_CMD short", apb_error));
      if (apb_data[0] === 1'b1 && cut_busy_fell)
        fail($sformatf("MIG_STATUS.busy rose to 1 after reading 0 since the reset, with no command since (bucket %h)",
                       bucket));
      if (apb_data[0] !== 1'b1)
        cut_busy_fell = 1'b1;
    end
  endtask

  // Outputs timed by clk change only at its rising edge. In test mode this
  // includes the APB outputs, which are then timed by clk as well.
  reg  [34:0] apb_out_early;
  reg  [2:0]  ready_early;
  reg         test_mode_early;
  always @(posedge clk) begin
    #(period_ns * 0.25);
    apb_out_early = {apb_prdata, apb_pready, apb_pslverr};
    ready_early = {rx_evt_ready, ack_evt_ready, tx_evt_ready};
    test_mode_early = test_mode;
    #(period_ns * 0.5);
    if (started && {rx_evt_ready, ack_evt_ready, tx_evt_ready} !== ready_early)
      fail("an event ready changed between rising edges of clk");
    if (started && test_mode && test_mode_early && {apb_prdata, apb_pready, apb_pslverr} !== apb_out_early)
      fail($sformatf("test mode: APB outputs changed between rising edges of clk (prdata %h pready %b pslverr %b, were %h %b %b)",
                     apb_prdata, apb_pready, apb_pslverr, apb_out_early[34:3], apb_out_early[2], apb_out_early[1]));
  end

  // Grant share of one tile. While all three streams keep offering events for
  // it, each stream is granted at least once in every four grants. A stream has
  // no more grants than taken events, and the tile no fewer grants than sent
  // actions, so the bound can be checked at the ports. The slack covers the
  // grants made before all three streams reach the tile.
  localparam SHARE_SLACK = 8;
  reg     share_on = 1'b0;
  integer share_base [0:2];
  integer share_actions_base = 0;
  integer share_taken [0:2];
  integer share_actions = 0;
  integer share_stream;
  always @(negedge clk) begin
    if (share_on && waiting == 3'b000) begin
      share_actions = actions_total - share_actions_base;
      for (share_stream = 0; share_stream < 3; share_stream = share_stream + 1) begin
        share_taken[share_stream] = accepted[share_stream] - share_base[share_stream];
        if (4 * share_taken[share_stream] + SHARE_SLACK < share_actions)
          fail($sformatf("stream %0d had %0d events taken while the tile sent %0d actions, under one grant in four",
                         share_stream, share_taken[share_stream], share_actions));
      end
    end
  end

  // script
  reg [95:0]  command;
  reg [7:0]   code;
  reg [23:0]  arg_a;
  reg [31:0]  arg_b;
  reg [31:0]  arg_c;
  integer     pc = 0;
  integer     start_cycle;
  integer     start_events;
  integer     figure;
  integer     migrate_start = 0;
  integer     polls;

  // every phase since the last core reset has all its actions
  integer short_phase;

  function phases_complete(input dummy);
    integer p;
    begin
      phases_complete = 1'b1;
      for (p = check_phase; p <= phase; p = p + 1)
        if (phase_seen[p] < phase_total[p]) begin
          phases_complete = 1'b0;
          short_phase = p;
        end
    end
  endfunction

  task wait_idle;
    integer since;
    begin
      since = cycle;
      while (!(&waiting) || rx_evt_valid || ack_evt_valid || tx_evt_valid || !phases_complete(0)) begin
        @(negedge clk);
        if (cycle > since + 40000)
          fail($sformatf("phase %0d: %0d of %0d expected actions arrived", short_phase,
                         phase_seen[short_phase], phase_total[short_phase]));
      end
    end
  endtask

  initial begin
    // power-up: both resets together
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_quiet = 1'b0;
    repeat (4) @(negedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    hold = 1'b0;
    // the first access right after a reset is the reset runs' own check
    repeat (4) @(negedge apb_pclk);
    if (script_count <= 0 || expect_count < 0 || loaded_ok != 3'b111)
      fail($sformatf("vectors missing or unreadable for %s/cse_%s", cases, test));

    while (pc < script_count) begin
      command = script[pc];
      code = command[95:88];
      arg_a = command[87:64];
      arg_b = command[63:32];
      arg_c = command[31:0];
      pc = pc + 1;
      if (verbose)
        $display("%0d script %0d: command %h %h %h %h", cycle, pc - 1, code, arg_a, arg_b, arg_c);
      case (code)
        CMD_APB_WRITE: begin
          apb_transfer(1'b1, arg_a[11:0], arg_b);
          if (apb_error !== arg_c[0])
            fail($sformatf("APB write %h to %h: pslverr %b, expected %b", arg_b, arg_a[11:0], apb_error, arg_c[0]));
        end
        CMD_APB_READ: begin
          apb_transfer(1'b0, arg_a[11:0], 32'd0);
          if (apb_error !== arg_a[23])
            fail($sformatf("APB read of %h: pslverr %b, expected %b", arg_a[11:0], apb_error, arg_a[23]));
          if ((apb_data & arg_c) !== (arg_b & arg_c))
            fail($sformatf("APB read of %h: %h, expected %h under mask %h", arg_a[11:0], apb_data, arg_b, arg_c));
        end
        CMD_WAIT:
          repeat (arg_b) @(negedge clk);
        CMD_GO: begin
          @(negedge clk);
          phase = arg_b[7:0];
        end
        CMD_WAIT_DRIVERS: begin
          @(negedge clk);
          while (!(&waiting) || rx_evt_valid || ack_evt_valid || tx_evt_valid)
            @(negedge clk);
        end
        CMD_CORE_RESET: begin
          // reset in mid-traffic: events and actions in flight are lost
          @(negedge clk);
          rst_n = 1'b0;
          hold = 1'b1;
          reset_fall_cycle = cycle;
          // new events are offered from the first edge that sees rst_n high
          repeat (arg_b - 1) @(negedge clk);
          phase = arg_c[7:0];
          drop_below = arg_c[7:0];
          hold = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
          reset_rise_cycle = cycle;
          while (cycle <= reset_fall_cycle + RESET_WINDOW)
            @(negedge clk);
          check_phase = arg_c;
          core_quiet = 1'b1;
        end
        CMD_APB_RESET: begin
          // the next access starts in the first cycle after the reset
          if (test_mode)
            @(negedge clk);
          else
            @(negedge apb_pclk);
          apb_presetn = 1'b0;
          apb_psel <= 1'b0;
          repeat (arg_b) @(negedge apb_pclk);
          if (test_mode)
            @(negedge clk);
          apb_presetn = 1'b1;
          command = script[pc];
          if (command[95:88] == CMD_APB_READ) begin
            pc = pc + 1;
            apb_access(1'b0, command[75:64], 32'd0);
            if (apb_error !== command[87] || (apb_data & command[31:0]) !== (command[63:32] & command[31:0]))
              fail($sformatf("first APB read after reset: %h err %b", apb_data, apb_error));
          end
        end
        CMD_READY: begin
          @(negedge clk);
          for (i = 0; i < 2; i = i + 1)
            if (arg_a[i]) begin
              ready_mode[i] = arg_b[1:0];
              ready_permille[i] = arg_c;
              ready_period[i] = arg_c > 0 ? arg_c : 1;
            end
        end
        CMD_WAIT_CORE_READY: begin
          polls = 0;
          apb_data = 32'd0;
          while (apb_data[0] !== 1'b1) begin
            @(negedge apb_pclk);
            apb_access(1'b0, 12'h004, 32'd0);
            polls = polls + 1;
            if (polls > 400)
              fail("STATUS.core_ready never rose");
          end
          @(negedge clk);
          while (!(rx_evt_ready && ack_evt_ready && tx_evt_ready)) begin
            @(negedge clk);
            if (cycle > reset_rise_cycle + 20000)
              fail("event streams never became ready");
          end
          core_quiet = 1'b0;
        end
        CMD_MIGRATE: begin
          apb_transfer(1'b1, 12'h040, {21'd0, arg_b[2:0], arg_a[7:0]});
          if (apb_error !== arg_c[0])
            fail($sformatf("MIG_CMD bucket %h to tile %0d: pslverr %b, expected %b", arg_a[7:0], arg_b[2:0],
                           apb_error, arg_c[0]));
          if (!arg_c[0])
            migrate_start = cycle;
        end
        CMD_MIGRATE_WAIT: begin
          apb_data = 32'd0;
          while (apb_data[1] !== 1'b1) begin
            @(negedge apb_pclk);
            apb_access(1'b0, 12'h044, 32'd0);
            if (cycle - migrate_start > arg_b)
              fail($sformatf("migration not done after %0d cycles", cycle - migrate_start));
          end
          if (apb_data[0] !== 1'b0)
            fail("MIG_STATUS done with busy still set");
          $display("FIGURE migration_cycles %0d", cycle - migrate_start);
          if (!arg_c[0]) begin
            @(negedge apb_pclk);
            apb_access(1'b1, 12'h044, 32'h2);
          end
        end
        CMD_WAIT_IDLE: begin
          @(negedge clk);
          wait_idle;
        end
        CMD_MEASURE_START: begin
          @(negedge clk);
          start_cycle = cycle;
          start_events = events_total;
        end
        CMD_MEASURE_STOP: begin
          @(negedge clk);
          figure = (events_total - start_events) * 1000 / (cycle - start_cycle);
          case (arg_a)
            0: $display("FIGURE events_per_kcycle %0d", figure);
            1: $display("FIGURE tile0_events_per_kcycle %0d", figure);
            default: $display("FIGURE tile7_events_per_kcycle %0d", figure);
          endcase
          if (figure < arg_b)
            fail($sformatf("%0d events per 1000 cycles, below %0d", figure, arg_b));
        end
        CMD_FLOW_START: begin
          @(negedge clk);
          held_a = arg_a[7:0];
          held_b = arg_b[7:0];
          flow_clear = 1'b1;
          @(negedge clk);
          flow_clear = 1'b0;
          start_events = events_total;
        end
        CMD_FLOW_STOP: begin
          @(negedge clk);
          if (arg_a == 0) begin
            $display("flow: longest stalls %0d %0d %0d cycles, held events taken %0d %0d %0d",
                     longest_stall[0], longest_stall[1], longest_stall[2],
                     held_taken[0], held_taken[1], held_taken[2]);
            for (i = 0; i < 3; i = i + 1)
              if (held_stall[i] > arg_b)
                fail($sformatf("stream %0d stalled %0d cycles behind an event of a held bucket with its hold queue not full",
                               i, held_stall[i]));
          end
          else if (arg_a == 2) begin
            // the hold queues must have been overrun for the run to mean anything
            $display("hold: held events taken %0d %0d %0d, longest stalls %0d %0d %0d cycles",
                     held_taken[0], held_taken[1], held_taken[2],
                     longest_stall[0], longest_stall[1], longest_stall[2]);
            for (i = 0; i < 3; i = i + 1)
              if (held_taken[i] < arg_b)
                fail($sformatf("stream %0d took only %0d events of the held buckets during the hold", i,
                               held_taken[i]));
          end
          else if (events_total - start_events > arg_b)
            fail($sformatf("%0d events taken with every action stream stopped", events_total - start_events));
        end
        CMD_TEST_MODE: begin
          // test_mode is static, so it changes only while both domains are in reset
          @(negedge clk);
          rst_n = 1'b0;
          apb_presetn = 1'b0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          hold = 1'b1;
          reset_fall_cycle = cycle;
          repeat (arg_b) @(negedge clk);
          test_mode = arg_a[0];
          repeat (arg_b - 1) @(negedge clk);
          phase = arg_c[7:0];
          drop_below = arg_c[7:0];
          hold = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
          apb_presetn = 1'b1;
          reset_rise_cycle = cycle;
          while (cycle <= reset_fall_cycle + RESET_WINDOW)
            @(negedge clk);
          check_phase = arg_c;
          core_quiet = 1'b1;
        end
        CMD_SHARE_START: begin
          @(negedge clk);
          for (i = 0; i < 3; i = i + 1) begin
            share_base[i] = accepted[i];
            share_taken[i] = 0;
          end
          share_actions_base = actions_total;
          share_actions = 0;
          share_on = 1'b1;
        end
        CMD_SHARE_STOP: begin
          @(negedge clk);
          share_on = 1'b0;
          $display("share: tile %0d, %0d grants checked, streams took %0d %0d %0d", arg_a, share_actions,
                   share_taken[0], share_taken[1], share_taken[2]);
          if (share_actions < arg_b)
            fail($sformatf("share check of tile %0d saw only %0d grants", arg_a, share_actions));
          // over a long run the streams share the tile equally
          for (i = 0; i < 3; i = i + 1)
            if (3 * share_taken[i] + 3 * SHARE_SLACK < share_actions)
              fail($sformatf("stream %0d took %0d events of tile %0d's %0d, short of an equal share", i,
                             share_taken[i], arg_a, share_actions));
        end
        CMD_APB_CUT: begin
          // a = {write, address}, c = {reset cycles, delay}
          apb_cut(arg_a[12], arg_a[11:0], arg_b, arg_c[15:0], arg_c[23:16]);
          if (verbose)
            $display("%0d cut %s %h after %0d cycles, answered %b", cycle, arg_a[12] ? "write" : "read",
                     arg_a[11:0], arg_c[15:0], cut_answered);
        end
        CMD_MIGRATE_CHECK: begin
          // a = {partner, old owner, target, bucket}, b = bound in cycles. The
          // command may be refused; if it is accepted, the bucket has moved by
          // the time MIG_STATUS.busy first reads 0. The bucket ends on the target.
          apb_transfer(1'b1, 12'h040, {21'd0, arg_a[10:8], arg_a[7:0]});
          if (verbose)
            $display("%0d MIG_CMD bucket %h to tile %0d: pslverr %b", cycle, arg_a[7:0], arg_a[10:8], apb_error);
          if (apb_error !== 1'b0) begin
            check_owner(arg_a[7:0], arg_a[13:11], "after a refused MIG_CMD");
            apb_transfer(1'b0, 12'h044, 32'd0);
            if (apb_data[2] !== 1'b1)
              fail($sformatf("MIG_CMD bucket %h refused, MIG_STATUS %h without refused", arg_a[7:0], apb_data));
            wait_not_busy(arg_b, "after a refused MIG_CMD");
            migrate_to(arg_a[7:0], arg_a[10:8], "after MIG_STATUS.busy read 0");
          end
          wait_not_busy(arg_b, "after an accepted MIG_CMD");
          check_owner(arg_a[7:0], arg_a[10:8], "when MIG_STATUS.busy first read 0 after its accepted MIG_CMD");
          if (arg_a[23:16] != arg_a[7:0])
            check_owner(arg_a[23:16], arg_a[13:11], "when MIG_STATUS.busy first read 0 after its partner's MIG_CMD");
          apb_transfer(1'b1, 12'h044, 32'h6);
        end
        CMD_CUT_STATUS: begin
          // the first transfer after a reset that cut a MIG_CMD short, then
          // the bucket's owner and more polls; a = {partner, old, target, bucket}
          cut_busy_fell = 1'b0;
          cut_poll_status(arg_a[7:0]);
          cut_first_busy = apb_data[0];
          apb_transfer(1'b0, 12'h400 + {2'd0, arg_a[7:0], 2'd0}, 32'd0);
          cut_first_owner = apb_data[2:0];
          if (apb_error !== 1'b0 || (apb_data !== {29'd0, arg_a[13:11]} && apb_data !== {29'd0, arg_a[10:8]}))
            fail($sformatf("OWNER[%h] reads %h with pslverr %b after a reset cut its MIG_CMD short", arg_a[7:0],
                           apb_data, apb_error));
          repeat (arg_b) cut_poll_status(arg_a[7:0]);
          if (verbose)
            $display("%0d cut command: busy %b, owner %0d", cycle, cut_first_busy, cut_first_owner);
        end
        CMD_CUT_OUTCOME: begin
          // The cut-short command took effect or did not, and MIG_STATUS and
          // OWNER agree from the first transfer after the reset. The bucket is
          // moved back to its old owner.
          cut_since = cycle;
          cut_poll_status(arg_a[7:0]);
          while (apb_data[0] !== 1'b0) begin
            cut_poll_status(arg_a[7:0]);
            if (cycle - cut_since > arg_b)
              fail($sformatf("MIG_STATUS.busy still 1 %0d cycles after a cut-short MIG_CMD", cycle - cut_since));
          end
          apb_transfer(1'b0, 12'h400 + {2'd0, arg_a[7:0], 2'd0}, 32'd0);
          if (cut_first_busy && apb_data !== {29'd0, arg_a[10:8]})
            fail($sformatf({"MIG_STATUS.busy read 1 in the first transfer after the reset, but OWNER[%h] reads %h ",
                            "once busy fell, not the cut-short command's tile %0d"}, arg_a[7:0], apb_data, arg_a[10:8]));
          if (!cut_first_busy && apb_data !== {29'd0, cut_first_owner})
            fail($sformatf("OWNER[%h] changed from %0d to %h after MIG_STATUS.busy read 0 in the first transfer after the reset",
                           arg_a[7:0], cut_first_owner, apb_data));
          if (apb_data === {29'd0, arg_a[10:8]} && arg_a[10:8] != arg_a[13:11]) begin
            check_owner(arg_a[23:16], arg_a[13:11], "after the cut-short command moved its bucket");
            migrate_to(arg_a[7:0], arg_a[13:11], "after MIG_STATUS.busy read 0");
            wait_not_busy(3000, "moving a bucket back");
            check_owner(arg_a[7:0], arg_a[13:11], "after it moved back");
          end
          check_owner(arg_a[23:16], arg_a[10:8], "after the cut-short command");
          apb_transfer(1'b1, 12'h044, 32'h6);
        end
        CMD_APB_STRETCH: begin
          // lengthen the next low phase of apb_pclk by b picoseconds
          @(negedge clk);
          apb_stretch_ns = arg_b / 1000.0;
        end
        default:
          fail($sformatf("unknown script command %h", code));
      endcase
    end

    // every expected action of the last phase, nothing left over
    @(negedge clk);
    wait_idle;
    repeat (100) @(negedge clk);
    for (i = 0; i < 2048; i = i + 1) begin
      while (next_of[i] < end_of[i] && expect_mem[next_of[i]][119:112] < check_phase)
        next_of[i] = next_of[i] + 1;
      if (next_of[i] != end_of[i])
        fail($sformatf("connection %0d: %0d expected actions never came", i, end_of[i] - next_of[i]));
    end
    $display("engine run %s: %0d events, %0d actions, %0d cycles", test, events_total, actions_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
