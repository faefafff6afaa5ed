// Merge and update stages of the update tile.
// Stage 1 holds the issued operation with its event-only sums and the
// configuration it uses while the context is merged and the first half of
// the update runs. Stage 2 holds the
// merged context while the second half forms the new context and the action.
// Context writes take their new context from the operation itself.
module cse_tile_update (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         issue_slot,
    input  wire         stage0_valid,
    input  wire [2:0]   stage0_op,
    input  wire [7:0]   stage0_addr,
    input  wire [127:0] stage0_data,
    input  wire [15:0]  cfg_rto,
    input  wire [11:0]  cfg_rate_ai,
    input  wire [11:0]  cfg_rate_min,
    input  wire [11:0]  cfg_rate_max,
    input  wire [2:0]   cfg_retry_max,
    input  wire [15:0]  cfg_window,
    input  wire [127:0] merged_context,
    output wire         stage1_event,
    output wire         result_load,
    output wire [7:0]   result_addr,
    output wire [127:0] result_context,
    output wire         action_load,
    output wire [95:0]  action_data,
    output wire         copy_load,
    output reg  [127:0] stage2_context
);

    reg          stage1_valid;
    reg          stage1_rx;
    reg          stage1_ack;
    reg          stage1_nak;
    reg          stage1_timer;
    reg          stage1_doorbell;
    reg          stage1_read;
    reg          stage1_write;
    reg  [7:0]   stage1_addr;
    reg  [127:0] stage1_data;
    reg  [23:0]  stage1_psn_plus_one;
    reg  [15:0]  stage1_now_plus_rto;
    reg  [16:0]  stage1_window_less_count;
    reg  [15:0]  stage1_rto;
    reg  [11:0]  stage1_rate_ai;
    reg  [11:0]  stage1_rate_min;
    reg  [11:0]  stage1_rate_max;
    reg  [2:0]   stage1_retry_max;
    reg  [15:0]  stage1_window;
    reg          stage2_valid;
    wire         stage1_gclk;
    wire         stage2_gclk;
    wire         stage1_load;
    wire         stage2_load;
    wire         ack_stream;
    wire [1:0]   kind;
    wire [23:0]  stage1_psn;
    wire [15:0]  stage1_count;
    wire [15:0]  stage1_now;
    wire [23:0]  rx_epsn;
    wire [23:0]  rx_bitmap;
    wire [3:0]   rx_code;
    wire [23:0]  rx_psn;
    wire [15:0]  rx_count;
    wire [23:0]  tx_una;
    wire [23:0]  tx_nxt;
    wire [11:0]  tx_rate;
    wire [15:0]  tx_deadline;
    wire [2:0]   tx_retries;
    wire         tx_armed;
    wire [3:0]   tx_code;
    wire [23:0]  tx_psn;
    wire [15:0]  tx_count;
    wire [11:0]  tx_action_rate;
    wire [127:0] event_context;
    wire [3:0]   code;
    wire [23:0]  psn;
    wire [15:0]  count;

    // stage 1
    assign stage1_load = issue_slot && stage0_valid;
    assign ack_stream = !stage0_op[2] && !stage0_op[1] && stage0_op[0];
    assign kind = stage0_data[12:11];

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else if (issue_slot) begin
            stage1_valid <= stage0_valid;
        end
    end

    cse_clock_gate u_stage1_gate (
        .clk     (clk),
        .en      (stage1_load),
        .test_en (scan_en),
        .gclk    (stage1_gclk)
    );

    // kind 3 is taken as an ACK
    // The configuration is taken once here, since a write can change the tile's input register between the
    // two update cycles.
    always @(posedge stage1_gclk) begin
        stage1_rx <= !stage0_op[2] && !stage0_op[1] && !stage0_op[0];
        stage1_ack <= ack_stream && kind[1] == kind[0];
        stage1_nak <= ack_stream && kind == 2'd1;
        stage1_timer <= ack_stream && kind == 2'd2;
        stage1_doorbell <= !stage0_op[2] && stage0_op[1];
        stage1_read <= stage0_op[2] && !stage0_op[0];
        stage1_write <= stage0_op[2] && stage0_op[0];
        stage1_addr <= stage0_addr;
        stage1_data <= stage0_data;
        stage1_psn_plus_one <= stage0_data[39:16] + 24'd1;
        stage1_now_plus_rto <= stage0_data[71:56] + cfg_rto;
        stage1_window_less_count <= {1'b0, cfg_window} - {1'b0, stage0_data[55:40]};
        stage1_rto <= cfg_rto;
        stage1_rate_ai <= cfg_rate_ai;
        stage1_rate_min <= cfg_rate_min;
        stage1_rate_max <= cfg_rate_max;
        stage1_retry_max <= cfg_retry_max;
        stage1_window <= cfg_window;
    end

    assign stage1_event = stage1_valid && !stage1_read && !stage1_write;
    assign stage1_psn = stage1_data[39:16];
    assign stage1_count = stage1_data[55:40];
    assign stage1_now = stage1_data[71:56];

    // stage 2
    assign stage2_load = !issue_slot && stage1_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage2_load;
        end
    end

    cse_clock_gate u_stage2_gate (
        .clk     (clk),
        .en      (stage2_load),
        .test_en (scan_en),
        .gclk    (stage2_gclk)
    );

    always @(posedge stage2_gclk) begin
        stage2_context <= merged_context;
    end

    // receive update
    cse_tile_rx_update u_rx (
        .clk           (clk),
        .scan_en       (scan_en),
        .stage_load    (stage2_load),
        .merged_epsn   (merged_context[23:0]),
        .merged_bitmap (merged_context[47:24]),
        .event_psn     (stage1_psn),
        .epsn          (stage2_context[23:0]),
        .bitmap        (stage2_context[47:24]),
        .next_epsn     (rx_epsn),
        .next_bitmap   (rx_bitmap),
        .action_code   (rx_code),
        .action_psn    (rx_psn),
        .action_count  (rx_count)
    );

    // send update
    cse_tile_tx_update u_tx (
        .clk               (clk),
        .scan_en           (scan_en),
        .stage_load        (stage2_load),
        .is_ack            (stage1_ack),
        .is_nak            (stage1_nak),
        .is_timer          (stage1_timer),
        .is_doorbell       (stage1_doorbell),
        .event_psn         (stage1_psn),
        .psn_plus_one      (stage1_psn_plus_one),
        .event_count       (stage1_count),
        .event_now         (stage1_now),
        .now_plus_rto      (stage1_now_plus_rto),
        .window_less_count (stage1_window_less_count),
        .cfg_rto           (stage1_rto),
        .cfg_rate_ai       (stage1_rate_ai),
        .cfg_rate_min      (stage1_rate_min),
        .cfg_rate_max      (stage1_rate_max),
        .cfg_retry_max     (stage1_retry_max),
        .cfg_window        (stage1_window),
        .merged_una        (merged_context[71:48]),
        .merged_nxt        (merged_context[95:72]),
        .merged_rate       (merged_context[107:96]),
        .merged_deadline   (merged_context[123:108]),
        .una               (stage2_context[71:48]),
        .nxt               (stage2_context[95:72]),
        .rate              (stage2_context[107:96]),
        .deadline          (stage2_context[123:108]),
        .retries           (stage2_context[126:124]),
        .armed             (stage2_context[127]),
        .next_una          (tx_una),
        .next_nxt          (tx_nxt),
        .next_rate         (tx_rate),
        .next_deadline     (tx_deadline),
        .next_retries      (tx_retries),
        .next_armed        (tx_armed),
        .action_code       (tx_code),
        .action_psn        (tx_psn),
        .action_count      (tx_count),
        .action_rate       (tx_action_rate)
    );

    // new context
    assign event_context = stage1_rx ? {stage2_context[127:48], rx_bitmap, rx_epsn}
                                     : {tx_armed, tx_retries, tx_deadline, tx_rate, tx_nxt, tx_una, stage2_context[47:0]};
    assign result_context = stage1_write ? stage1_data : event_context;
    assign result_addr = stage1_addr;
    assign result_load = stage2_valid && !stage1_read;

    // action
    assign code = stage1_rx ? rx_code : tx_code;
    assign psn = stage1_rx ? rx_psn : tx_psn;
    assign count = stage1_rx ? rx_count : tx_count;
    assign action_data = {stage1_data[99:72], tx_action_rate, count, psn, 1'b0, code, stage1_data[10:0]};
    assign action_load = stage2_valid && !stage1_read && !stage1_write;

    // context read return
    assign copy_load = stage2_valid && stage1_read;

endmodule
