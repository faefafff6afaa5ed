// Update tile testbench with a behavioural context bank
`timescale 1ns/1ps

module cse_tile_tb_bank (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output reg  [127:0] rdata
);

  reg [127:0] mem [0:255];
  integer i;

  // power-up contents are junk, so the tile must clear them
  initial begin
    for (i = 0; i < 256; i = i + 1)
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    rdata = 128'd0;
  end

  // read data only after a read edge, junk otherwise
  always @(posedge clk) begin
    if (ce && we)
      mem[addr] <= wdata;
    if (ce && !we)
      rdata <= mem[addr];
    else
      rdata <= {$urandom, $urandom, $urandom, $urandom};
  end

endmodule

module cse_tile_tb;

  localparam OPS_DEPTH = 8192;
  localparam EXP_DEPTH = 8192;
  localparam COPY_DEPTH = 1024;
  localparam RESET_WINDOW = 2;
  localparam WATCHDOG_CYCLES = 400000;

  localparam DIR_DRAIN_ON = 1;
  localparam DIR_DRAIN_OFF = 2;
  localparam DIR_STALL = 3;
  localparam DIR_RESET = 4;
  localparam DIR_WAIT = 5;
  localparam DIR_IDLE = 6;
  localparam DIR_CREDIT_DELAY = 7;
  localparam DIR_MEASURE_START = 8;
  localparam DIR_MEASURE_STOP = 9;
  localparam DIR_CREDIT_RANDOM = 10;
  localparam DIR_CONFIG = 11;
  localparam DIR_CONFIG_AT = 12;

  // clock and run selection
  real period_ns;
  reg clk = 1'b0;
  string test;
  string cases;
  string base;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // device under test
  reg          rst_n = 1'b0;
  reg          in_valid = 1'b0;
  reg  [2:0]   in_op = 3'd0;
  reg  [7:0]   in_addr = 8'd0;
  reg  [127:0] in_data = 128'd0;
  wire         in_credit;
  wire         clear_done;
  reg          drain_req = 1'b0;
  wire         drain_ack;
  reg  [15:0]  cfg_rto = 16'd0;
  reg  [11:0]  cfg_rate_ai = 12'd0;
  reg  [11:0]  cfg_rate_min = 12'd0;
  reg  [11:0]  cfg_rate_max = 12'd0;
  reg  [2:0]   cfg_retry_max = 3'd0;
  reg  [15:0]  cfg_window = 16'd0;
  wire         copy_valid;
  wire [63:0]  copy_data;
  wire         act_valid;
  wire [95:0]  act_data;
  reg          act_credit = 1'b0;
  wire [3:0]   scan_out;
  wire         bank_ce;
  wire         bank_we;
  wire [7:0]   bank_addr;
  wire [127:0] bank_wdata;
  wire [127:0] bank_rdata;

  cse_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_op         (in_op),
    .in_addr       (in_addr),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .clear_done    (clear_done),
    .drain_req     (drain_req),
    .drain_ack     (drain_ack),
    .cfg_rto       (cfg_rto),
    .cfg_rate_ai   (cfg_rate_ai),
    .cfg_rate_min  (cfg_rate_min),
    .cfg_rate_max  (cfg_rate_max),
    .cfg_retry_max (cfg_retry_max),
    .cfg_window    (cfg_window),
    .copy_valid    (copy_valid),
    .copy_data     (copy_data),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_credit    (act_credit),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  cse_tile_tb_bank bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // vectors
  reg [159:0] ops [0:OPS_DEPTH-1];
  reg [127:0] expect_mem [0:EXP_DEPTH-1];
  reg [135:0] copy_mem [0:COPY_DEPTH-1];
  reg [31:0]  cfg_mem [0:7];
  integer first_of [0:255];
  integer end_of [0:255];
  integer next_of [0:255];
  integer expect_count;
  integer copy_count;
  integer ops_count;
  integer i;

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

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (i = 0; i < OPS_DEPTH; i = i + 1)
      ops[i] = 160'd0;
    for (i = 0; i < EXP_DEPTH; i = i + 1)
      expect_mem[i] = 128'd0;
    for (i = 0; i < COPY_DEPTH; i = i + 1)
      copy_mem[i] = 136'd0;
    for (i = 0; i < 8; i = i + 1)
      cfg_mem[i] = 32'd0;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    base = {cases, "/tile_", test};
    $readmemh({base, ".ops.hex"}, ops);
    $readmemh({base, ".exp.hex"}, expect_mem);
    $readmemh({base, ".copy.hex"}, copy_mem);
    $readmemh({base, ".cfg.hex"}, cfg_mem);

    // every file must end in its marker
    ops_count = -1;
    for (i = 0; i < OPS_DEPTH && ops_count < 0; i = i + 1)
      if (ops[i][147:144] == 4'hF)
        ops_count = i;
    expect_count = -1;
    for (i = 0; i < EXP_DEPTH && expect_count < 0; i = i + 1)
      if (expect_mem[i][127])
        expect_count = i;
    copy_count = -1;
    for (i = 0; i < COPY_DEPTH && copy_count < 0; i = i + 1)
      if (copy_mem[i][135:132] == 4'hF)
        copy_count = i;
    if (ops_count <= 0 || expect_count < 0 || copy_count < 0 || cfg_mem[7] != 32'h0C5E0100)
      fail({"vectors missing or unreadable for ", base});

    // expected actions are grouped by context address
    for (i = 0; i < 256; i = i + 1) begin
      first_of[i] = 0;
      end_of[i] = 0;
    end
    for (i = expect_count - 1; i >= 0; i = i - 1)
      first_of[expect_mem[i][107:100]] = i;
    for (i = 0; i < expect_count; i = i + 1)
      end_of[expect_mem[i][107:100]] = i + 1;
    for (i = 0; i < 256; i = i + 1)
      next_of[i] = first_of[i];

    cfg_rto = cfg_mem[0][15:0];
    cfg_rate_ai = cfg_mem[1][11:0];
    cfg_rate_min = cfg_mem[2][11:0];
    cfg_rate_max = cfg_mem[3][11:0];
    cfg_retry_max = cfg_mem[4][2:0];
    cfg_window = cfg_mem[5][15:0];
  end

  // optional trace
  reg verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");
  always @(posedge clk)
    if (verbose) begin
      if (in_valid)
        $display("%0d send op %0d addr %h data %h", cycle, in_op, in_addr, in_data);
      if (act_valid)
        $display("%0d action %h", cycle, act_data);
      if (copy_valid)
        $display("%0d copy %h", cycle, copy_data);
      if (in_credit)
        $display("%0d in_credit", cycle);
      if (act_credit)
        $display("%0d act_credit", cycle);
    end

  // outputs mean nothing until the power-up reset has acted
  reg started = 1'b0;
  always @(posedge clk)
    if (cycle >= RESET_WINDOW)
      started <= 1'b1;

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: run did not finish");
  end

  // shared state; counters move with nonblocking updates so that every
  // reader sees the values from before the edge
  integer phase = 1;
  integer check_phase = 1;
  integer reset_age = 0;
  reg     in_reset = 1'b1;
  integer credits = 0;
  integer outstanding = 0;
  integer events_sent = 0;
  integer credits_returned = 0;
  integer actions_seen = 0;
  integer copies_seen = 0;
  integer expected_so_far = 0;
  integer copies_so_far = 0;
  integer credit_delay = 1;
  integer credit_random = 0;
  integer stall_request = 0;
  reg     clear_seen_low = 1'b1;
  integer measure_start_cycle = 0;
  integer measure_start_events = 0;
  integer available;

  // input credits and reset checks
  always @(posedge clk) begin
    reset_age <= in_reset ? reset_age + 1 : 0;
    if (in_valid && in_op < 3)
      events_sent <= events_sent + 1;
    if (in_reset)
      credits <= 0;
    else begin
      credits <= credits + (in_credit ? 1 : 0) - (in_valid ? 1 : 0);
      if (credits + (in_credit ? 1 : 0) > 4)
        fail("more than four input credits");
      if (in_credit && !clear_done)
        fail("input credit returned before clear_done");
    end
    if (in_reset && in_credit && reset_age >= RESET_WINDOW && started)
      fail("input credit while in reset");
    if (in_reset && !clear_done)
      clear_seen_low <= 1'b1;
    if (!in_reset && clear_done)
      clear_seen_low <= 1'b0;
  end

  // configuration change: which of the old and the new configuration the
  // event of the current change can still have used (bit 0 old, bit 1 new)
  reg [1:0]   config_choice = 2'b11;
  reg [1:0]   config_match;
  integer     config_when = -1;
  integer     config_offset;
  integer     config_gap;
  reg [71:0]  config_next;

  task set_config(input [71:0] value);
    begin
      cfg_rto = value[15:0];
      cfg_rate_ai = value[27:16];
      cfg_rate_min = value[39:28];
      cfg_rate_max = value[51:40];
      cfg_retry_max = value[54:52];
      cfg_window = value[71:56];
    end
  endtask

  always @(negedge clk)
    if (cycle == config_when) begin
      set_config(config_next);
      if (verbose)
        $display("%0d configuration inputs changed", cycle);
    end

  // action checker: order and contents by context address
  reg [127:0] expected_word;
  integer key;
  always @(posedge clk) begin
    if (act_valid && started) begin
      if (in_reset && reset_age >= RESET_WINDOW)
        fail("action while in reset");
      if (outstanding >= 4)
        fail("action sent without an action credit");
      key = act_data[10:3];
      while (next_of[key] < end_of[key] && expect_mem[next_of[key]][123:120] < check_phase)
        next_of[key] = next_of[key] + 1;
      if (next_of[key] >= end_of[key])
        fail($sformatf("unexpected action %h", act_data));
      expected_word = expect_mem[next_of[key]];
      if (expected_word[126]) begin
        // the event ran while the configuration changed: the old and the new
        // configuration's action follow each other, and the event must use
        // one of them for every field, the same one as for its context
        config_match = {expect_mem[next_of[key] + 1][95:0] === act_data, expected_word[95:0] === act_data};
        if ((config_match & config_choice) == 2'b00)
          fail($sformatf("action %h during a configuration change, expected %h (old configuration) or %h (new)%s",
                         act_data, expected_word[95:0], expect_mem[next_of[key] + 1][95:0],
                         config_match != 2'b00 ? ", the other one than its context" : ""));
        config_choice = config_choice & config_match;
        next_of[key] = next_of[key] + 1;
      end
      else if (expected_word[95:0] !== act_data)
        fail($sformatf("action %h, expected %h", act_data, expected_word[95:0]));
      next_of[key] = next_of[key] + 1;
      actions_seen <= actions_seen + 1;
    end
  end

  // copy port: two beats in consecutive cycles, one context at a time
  reg        copy_half = 1'b0;
  reg [63:0] copy_low;
  integer    copy_index = 0;
  always @(posedge clk) begin
    if (!started || (in_reset && reset_age >= RESET_WINDOW))
      copy_half <= 1'b0;
    else if (copy_half) begin
      if (!copy_valid)
        fail("second copy beat missing");
      while (copy_index < copy_count && copy_mem[copy_index][135:132] < check_phase)
        copy_index = copy_index + 1;
      if (copy_index >= copy_count)
        fail("unexpected context read return");
      if (copy_mem[copy_index][131]) begin
        config_match = {copy_mem[copy_index + 1][127:0] === {copy_data, copy_low},
                        copy_mem[copy_index][127:0] === {copy_data, copy_low}};
        if ((config_match & config_choice) == 2'b00)
          fail($sformatf("context read %h after a configuration change, expected %h (old configuration) or %h (new)%s",
                         {copy_data, copy_low}, copy_mem[copy_index][127:0], copy_mem[copy_index + 1][127:0],
                         config_match != 2'b00 ? ", the other one than its action" : ""));
        config_choice = config_choice & config_match;
        copy_index = copy_index + 1;
      end
      else if ({copy_data, copy_low} !== copy_mem[copy_index][127:0])
        fail($sformatf("context read %h, expected %h", {copy_data, copy_low}, copy_mem[copy_index][127:0]));
      copy_index = copy_index + 1;
      copies_seen <= copies_seen + 1;
      copy_half <= 1'b0;
    end
    else if (copy_valid) begin
      copy_low <= copy_data;
      copy_half <= 1'b1;
    end
  end

  // action credit return, in order, after a delay, stalled on request
  integer return_time [0:63];
  integer return_head = 0;
  integer return_tail = 0;
  integer stall_left = 0;
  integer stall_taken = 0;
  reg [31:0] lfsr = 32'h1234_5678;
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    act_credit <= 1'b0;
    if (stall_request != stall_taken) begin
      stall_left = stall_request - stall_taken;
      stall_taken = stall_request;
    end
    if (in_reset) begin
      return_head = 0;
      return_tail = 0;
      outstanding <= 0;
    end
    else begin
      outstanding <= outstanding + (act_valid ? 1 : 0) - (act_credit ? 1 : 0);
      if (act_credit)
        credits_returned <= credits_returned + 1;
      if (act_valid) begin
        return_time[return_tail % 64] = cycle + credit_delay;
        return_tail = return_tail + 1;
      end
      if (stall_left > 0)
        stall_left = stall_left - 1;
      else if (return_head != return_tail && return_time[return_head % 64] <= cycle &&
               (credit_random == 0 || (lfsr % 100) < credit_random)) begin
        act_credit <= 1'b1;
        return_head = return_head + 1;
      end
    end
  end

  // drain checker
  integer drain_need = 0;
  integer drain_high = 0;
  integer drain_edge = 0;
  integer drain_enough = 0;
  integer drain_low_edges = 0;
  reg     drain_was_acked = 1'b0;
  reg     drain_req_seen = 1'b0;
  always @(posedge clk) begin
    drain_req_seen <= drain_req;
    if (in_reset) begin
      drain_was_acked <= 1'b0;
      drain_low_edges = 0;
    end
    else if (drain_req) begin
      drain_low_edges = 0;
      if (!drain_req_seen) begin
        drain_need = events_sent;
        drain_edge = cycle;
        drain_enough = -1;
      end
      // work of the two edges after the request may or may not be counted
      if (cycle <= drain_edge + 2)
        drain_high = events_sent + (in_valid && in_op < 3 ? 1 : 0);
      if (drain_ack && credits_returned < drain_need)
        fail($sformatf("drain_ack with %0d of %0d owed action credits back", credits_returned, drain_need));
      if (drain_ack)
        drain_was_acked <= 1'b1;
      if (drain_was_acked && !drain_ack)
        fail("drain_ack fell while drain_req was high");
      if (cycle > drain_edge + 2 && credits_returned >= drain_high && drain_enough < 0)
        drain_enough = cycle;
      if (!drain_ack && drain_enough >= 0 && cycle > drain_enough + 4)
        fail("drain_ack late: owed credits all returned, later work holds it");
    end
    else begin
      drain_was_acked <= 1'b0;
      drain_low_edges = drain_low_edges + 1;
      if (drain_ack && drain_low_edges >= 3)
        fail("drain_ack still high two cycles after drain_req fell");
    end
  end

  // sender: operations in file order, one per credit, directives in between;
  // it runs on falling edges, so every counter it reads has settled
  reg [159:0] entry;
  integer idx = 0;
  integer gap_left = 0;
  reg     gap_loaded = 1'b0;
  integer wait_left = 0;
  integer phase_actions_base = 0;
  integer phase_copies_base = 0;
  integer idle_since = 0;
  integer rate;

  task expect_totals;
    integer j;
    begin
      expected_so_far = 0;
      copies_so_far = 0;
      for (j = 0; j < idx; j = j + 1) begin
        if (ops[j][147:144] < 3 && ops[j][151:148] == phase)
          expected_so_far = expected_so_far + 1;
        if (ops[j][147:144] == 4 && ops[j][151:148] == phase)
          copies_so_far = copies_so_far + 1;
      end
    end
  endtask

  initial begin
    // power-up reset
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (RESET_WINDOW + 1) @(negedge clk);
    in_reset <= 1'b0;

    while (idx < ops_count) begin
      @(negedge clk);
      entry = ops[idx];
      available = credits;
      in_valid <= 1'b0;

      if (entry[147:144] == 4'd8) begin
        case (entry[143:136])
          DIR_DRAIN_ON: begin
            drain_req <= 1'b1;
            idx = idx + 1;
          end
          DIR_DRAIN_OFF: begin
            if (drain_ack && drain_req_seen) begin
              drain_req <= 1'b0;
              idx = idx + 1;
            end
          end
          DIR_STALL: begin
            stall_request = stall_request + entry[31:0];
            idx = idx + 1;
          end
          DIR_WAIT: begin
            if (wait_left == 0)
              wait_left = entry[31:0];
            else begin
              wait_left = wait_left - 1;
              if (wait_left == 0)
                idx = idx + 1;
            end
          end
          DIR_IDLE: begin
            expect_totals;
            if (actions_seen - phase_actions_base >= expected_so_far &&
                copies_seen - phase_copies_base >= copies_so_far && outstanding == 0 &&
                return_head == return_tail && credits == 4)
              idx = idx + 1;
          end
          DIR_CREDIT_DELAY: begin
            credit_delay = entry[31:0];
            credit_random = 0;
            idx = idx + 1;
          end
          DIR_CREDIT_RANDOM: begin
            credit_delay = 1;
            credit_random = entry[31:0];
            idx = idx + 1;
          end
          DIR_CONFIG: begin
            set_config(entry[71:0]);
            idx = idx + 1;
          end
          DIR_CONFIG_AT: begin
            // the new configuration reaches the inputs a signed number of
            // cycles after the next operation is driven, which is sent after
            // its gap; bit 80 picks the cycle's parity, so that a sweep of
            // offsets meets both issue slots
            if (cycle % 2 == entry[80]) begin
              config_offset = $signed(entry[79:72]);
              config_gap = ops[idx + 1][159:152];
              config_when = cycle + 1 + config_gap + config_offset;
              config_next = entry[71:0];
              config_choice = 2'b11;
              if (config_when <= cycle)
                fail("configuration change placed before its directive");
              idx = idx + 1;
            end
          end
          DIR_MEASURE_START: begin
            measure_start_cycle = cycle;
            measure_start_events = events_sent;
            idx = idx + 1;
          end
          DIR_MEASURE_STOP: begin
            rate = (events_sent - measure_start_events) * 1000 / (cycle - measure_start_cycle);
            $display("FIGURE events_per_kcycle %0d", rate);
            if (rate < 495)
              fail($sformatf("tile takes %0d events per 1000 cycles, below 495", rate));
            idx = idx + 1;
          end
          DIR_RESET: begin
            // reset in mid-traffic: whatever was in flight is lost
            rst_n <= 1'b0;
            in_reset <= 1'b1;
            drain_req <= 1'b0;
            repeat (entry[31:0]) @(negedge clk);
            phase = entry[151:148];
            rst_n <= 1'b1;
            repeat (RESET_WINDOW) @(negedge clk);
            check_phase = phase;
            phase_actions_base = actions_seen;
            phase_copies_base = copies_seen;
            in_reset <= 1'b0;
            @(negedge clk);
            if (!clear_seen_low)
              fail("clear_done stayed high through reset");
            idx = idx + 1;
            gap_loaded = 1'b0;
          end
          default:
            fail("unknown directive in vectors");
        endcase
      end
      else begin
        if (!gap_loaded) begin
          gap_left = entry[159:152];
          gap_loaded = 1'b1;
        end
        if (gap_left > 0)
          gap_left = gap_left - 1;
        else if (available > 0 && !in_reset) begin
          in_valid <= 1'b1;
          in_op <= entry[146:144];
          in_addr <= entry[143:136];
          in_data <= entry[127:0];
          idx = idx + 1;
          gap_loaded = 1'b0;
        end
      end
    end

    // wait for every expected action and context read of the last phase
    @(negedge clk);
    in_valid <= 1'b0;
    expect_totals;
    idle_since = cycle;
    while (actions_seen - phase_actions_base < expected_so_far ||
           copies_seen - phase_copies_base < copies_so_far) begin
      @(negedge clk);
      if (cycle > idle_since + 20000)
        fail($sformatf("missing actions: %0d of %0d, context reads %0d of %0d",
                       actions_seen - phase_actions_base, expected_so_far,
                       copies_seen - phase_copies_base, copies_so_far));
    end
    repeat (50) @(negedge clk);
    for (i = 0; i < 256; i = i + 1) begin
      while (next_of[i] < end_of[i] && expect_mem[next_of[i]][123:120] < check_phase)
        next_of[i] = next_of[i] + 1;
      if (next_of[i] != end_of[i])
        fail($sformatf("address %0d: %0d expected actions never came", i, end_of[i] - next_of[i]));
    end
    if (copy_index != copy_count)
      fail("context reads never returned");
    if (outstanding != 0)
      fail("action credits not all returned");
    if (credits != 4)
      fail($sformatf("%0d input credits home at the end, not 4", credits));
    $display("tile run %s: %0d events, %0d actions, %0d context reads, %0d cycles",
             test, events_sent, actions_seen, copies_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
