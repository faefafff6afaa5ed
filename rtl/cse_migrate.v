// Migration controller. A command (bucket, target tile) finds the partner
// bucket of the same class owned by the target, holds both buckets at the
// crossbar request, waits a fixed flight time so that every event granted
// before the hold is inside its tile, drains both tiles, then swaps the
// eight contexts of each bucket through context reads and writes. Finally
// it flips both steering entries, releases the hold and reports done once
// every event that waited for it has been granted. It also answers OWNER
// reads and keeps the engine ready flag.
module cse_migrate (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [7:0]   clear_done,
  input  wire         cfg_valid,
  output reg          engine_ready,

  input  wire         cmd_start,
  input  wire         cmd_read,
  input  wire [7:0]   cmd_bucket,
  input  wire [2:0]   cmd_tile,
  output reg          cmd_answer,
  output reg          cmd_refused,
  output reg  [2:0]   cmd_owner,
  output reg          mig_done,
  output reg          mig_active,
  input  wire         done_pending,

  output wire [4:0]   row_class,
  input  wire [23:0]  row_owner,

  output reg          hold_active,
  output wire [7:0]   hold_bucket_a,
  output wire [7:0]   hold_bucket_b,
  output wire         hold_active_next,
  output wire [7:0]   hold_bucket_a_next,
  output wire [7:0]   hold_bucket_b_next,
  output reg          flip,
  output reg  [23:0]  flip_row,
  output wire [2:0]   flip_owner_a,
  output wire [2:0]   flip_owner_b,
  input  wire         waiting,

  // the tile of the operation as a one-hot mask, zero while no operation is offered (mig_valid low); a
  // register, loaded on each change of state with the mask of the state it enters
  output reg  [7:0]   mig_tile_mask,
  output wire [2:0]   mig_op,
  output wire [7:0]   mig_addr,
  output wire [127:0] mig_data,
  input  wire         mig_grant,

  input  wire         copy_valid,
  input  wire [63:0]  copy_data,

  output reg  [7:0]   drain_req,
  input  wire [7:0]   drain_ack
);

  // An event granted at the edge at which the hold starts is written into
  // its tile's FIFO two edges later. drain_req rises four edges after the
  // hold starts, so the tile has counted every such event when it samples
  // the request.
  localparam [2:0] FLIGHT_WAIT = 3'd4;

  localparam [3:0] S_IDLE         = 4'd0;
  localparam [3:0] S_HOLD         = 4'd1;
  localparam [3:0] S_DRAIN        = 4'd2;
  localparam [3:0] S_READ_SOURCE  = 4'd3;
  localparam [3:0] S_COPY_SOURCE  = 4'd4;
  localparam [3:0] S_READ_TARGET  = 4'd5;
  localparam [3:0] S_COPY_TARGET  = 4'd6;
  localparam [3:0] S_WRITE_TARGET = 4'd7;
  localparam [3:0] S_WRITE_SOURCE = 4'd8;
  localparam [3:0] S_FLIP         = 4'd9;
  localparam [3:0] S_RELEASE      = 4'd10;

  localparam [2:0] OP_READ = 3'd4;
  localparam [2:0] OP_WRITE = 3'd5;

  // engine ready
  reg [7:0] clear_done_q;
  reg [7:0] drain_ack_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_done_q <= 8'd0;
      drain_ack_q <= 8'd0;
      engine_ready <= 1'b0;
    end else begin
      clear_done_q <= clear_done;
      drain_ack_q <= drain_ack;
      engine_ready <= (&clear_done_q) & cfg_valid;
    end
  end

  // command decode
  reg       cmd_read_q;
  reg [7:0] cmd_bucket_q;
  reg [2:0] cmd_tile_q;
  reg [1:0] cmd_step;
  reg [23:0] row_q;

  assign row_class = cmd_bucket_q[7:3];

  // The command's look-up is made from the table's read in step 1 and registered with the row, so that the
  // answer step starts from registers: the bucket's owner, whether the command moves it, which buckets of the
  // class the target owns and the one that becomes the partner. cmd_bucket_q and cmd_tile_q are the same in
  // both steps, since a new command starts again at step 1.
  reg [2:0] owner_now;
  integer   e;

  always @* begin
    owner_now = 3'd0;
    for (e = 0; e < 8; e = e + 1)
      owner_now = owner_now | (row_owner[3*e +: 3] & {3{cmd_bucket_q[2:0] == e[2:0]}});
  end

  wire [7:0] target_now;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_match
      assign target_now[i] = (row_owner[3*i +: 3] == cmd_tile_q);
    end
  endgenerate

  // exactly one bucket of the class is owned by the target
  reg [2:0] partner_now;
  integer   m;

  always @* begin
    partner_now = 3'd0;
    for (m = 0; m < 8; m = m + 1) begin
      if (target_now[m])
        partner_now = m[2:0];
    end
  end

  // migration state
  reg [3:0]   state;
  reg [2:0]   wait_count;
  reg [2:0]   index;
  reg         beat;
  reg [7:0]   bucket;
  reg [7:0]   partner;
  reg [2:0]   source_tile;
  reg [2:0]   target_tile;

  wire idle = (state == S_IDLE);
  wire busy = ~idle | mig_done | done_pending;

  wire cmd_clk;

  cse_clock_gate u_gate_cmd (
    .clk     (clk),
    .en      (cmd_start),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_read_q <= cmd_read;
    cmd_bucket_q <= cmd_bucket;
    cmd_tile_q <= cmd_tile;
  end

  wire row_clk;

  cse_clock_gate u_gate_row (
    .clk     (clk),
    .en      (cmd_step == 2'd1),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  reg [2:0] owner_of_bucket;
  reg [7:0] target_match;
  reg [2:0] partner_index;
  reg       owner_moves;

  always @(posedge row_clk) begin
    row_q <= row_owner;
    owner_of_bucket <= owner_now;
    target_match <= target_now;
    partner_index <= partner_now;
    owner_moves <= (owner_now != cmd_tile_q);
  end

  wire answer_now = (cmd_step == 2'd2);
  wire start = answer_now & ~cmd_read_q & engine_ready & ~busy & owner_moves;

  wire move_clk;

  cse_clock_gate u_gate_move (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (move_clk)
  );

  // class row after the swap, written into the table at the flip
  reg [23:0] swapped_row;
  integer    j;

  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      if (cmd_bucket_q[2:0] == j[2:0])
        swapped_row[3*j +: 3] = cmd_tile_q;
      else if (target_match[j])
        swapped_row[3*j +: 3] = owner_of_bucket;
      else
        swapped_row[3*j +: 3] = row_q[3*j +: 3];
    end
  end

  always @(posedge move_clk) begin
    flip_row <= swapped_row;
    bucket <= cmd_bucket_q;
    partner <= {cmd_bucket_q[7:3], partner_index};
    source_tile <= owner_of_bucket;
    target_tile <= cmd_tile_q;
  end

  // command answer
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_step <= 2'd0;
      cmd_answer <= 1'b0;
      cmd_refused <= 1'b0;
      cmd_owner <= 3'd0;
    end else begin
      cmd_answer <= answer_now;
      if (cmd_start)
        cmd_step <= 2'd1;
      else if (cmd_step != 2'd0)
        cmd_step <= cmd_step + 2'd1;
      if (answer_now) begin
        cmd_refused <= ~cmd_read_q & (~engine_ready | busy);
        cmd_owner <= owner_of_bucket;
      end
    end
  end

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      wait_count <= 3'd0;
      index <= 3'd0;
      beat <= 1'b0;
      hold_active <= 1'b0;
      flip <= 1'b0;
      drain_req <= 8'd0;
      mig_done <= 1'b0;
      mig_active <= 1'b0;
      mig_tile_mask <= 8'd0;
    end else begin
      mig_done <= 1'b0;
      flip <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_HOLD;
            hold_active <= 1'b1;
            wait_count <= FLIGHT_WAIT - 3'd1;
            index <= 3'd0;
            mig_active <= 1'b1;
          end else if (answer_now & ~cmd_read_q & engine_ready & ~busy) begin
            mig_done <= 1'b1;
          end
        end
        S_HOLD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= S_DRAIN;
            drain_req <= (8'd1 << source_tile) | (8'd1 << target_tile);
          end
        end
        S_DRAIN: begin
          if (drain_ack_q[source_tile] & drain_ack_q[target_tile]) begin
            state <= S_READ_SOURCE;
            mig_tile_mask <= 8'd1 << source_tile;
          end
        end
        S_READ_SOURCE: begin
          beat <= 1'b0;
          if (mig_grant) begin
            state <= S_COPY_SOURCE;
            mig_tile_mask <= 8'd0;
          end
        end
        S_COPY_SOURCE: begin
          if (copy_valid) begin
            beat <= ~beat;
            if (beat) begin
              state <= S_READ_TARGET;
              mig_tile_mask <= 8'd1 << target_tile;
            end
          end
        end
        S_READ_TARGET: begin
          beat <= 1'b0;
          if (mig_grant) begin
            state <= S_COPY_TARGET;
            mig_tile_mask <= 8'd0;
          end
        end
        S_COPY_TARGET: begin
          if (copy_valid) begin
            beat <= ~beat;
            if (beat) begin
              state <= S_WRITE_TARGET;
              mig_tile_mask <= 8'd1 << target_tile;
            end
          end
        end
        S_WRITE_TARGET: begin
          if (mig_grant) begin
            state <= S_WRITE_SOURCE;
            mig_tile_mask <= 8'd1 << source_tile;
          end
        end
        S_WRITE_SOURCE: begin
          if (mig_grant) begin
            index <= index + 3'd1;
            if (index == 3'd7) begin
              state <= S_FLIP;
              flip <= 1'b1;
              mig_tile_mask <= 8'd0;
            end else begin
              state <= S_READ_SOURCE;
            end
          end
        end
        S_FLIP: begin
          state <= S_RELEASE;
          hold_active <= 1'b0;
          drain_req <= 8'd0;
        end
        default: begin
          if (!waiting) begin
            state <= S_IDLE;
            mig_done <= 1'b1;
            mig_active <= 1'b0;
          end
        end
      endcase
    end
  end

  assign hold_bucket_a = bucket;
  assign hold_bucket_b = partner;

  // The hold as it stands after this edge, for the steering stage's held
  // flags, which are registers so that the crossbar request does not wait
  // for the bucket compare.
  assign hold_active_next = rst_n & (start | (hold_active & (state != S_FLIP)));
  assign hold_bucket_a_next = start ? cmd_bucket_q : bucket;
  assign hold_bucket_b_next = start ? {cmd_bucket_q[7:3], partner_index} : partner;
  assign flip_owner_a = target_tile;
  assign flip_owner_b = source_tile;

  // context buffers
  wire [3:0] buffer_en;
  wire [3:0] buffer_clk;
  reg [63:0]  source_low;
  reg [63:0]  source_high;
  reg [63:0]  target_low;
  reg [63:0]  target_high;

  assign buffer_en[0] = (state == S_COPY_SOURCE) & copy_valid & ~beat;
  assign buffer_en[1] = (state == S_COPY_SOURCE) & copy_valid & beat;
  assign buffer_en[2] = (state == S_COPY_TARGET) & copy_valid & ~beat;
  assign buffer_en[3] = (state == S_COPY_TARGET) & copy_valid & beat;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_buffer_gate
      cse_clock_gate u_gate_buffer (
        .clk     (clk),
        .en      (buffer_en[q]),
        .test_en (scan_en),
        .gclk    (buffer_clk[q])
      );
    end
  endgenerate

  always @(posedge buffer_clk[0])
    source_low <= copy_data;

  always @(posedge buffer_clk[1])
    source_high <= copy_data;

  always @(posedge buffer_clk[2])
    target_low <= copy_data;

  always @(posedge buffer_clk[3])
    target_high <= copy_data;

  // maintenance operations into the crossbar
  // An operation is offered in S_READ_SOURCE, S_READ_TARGET, S_WRITE_TARGET and S_WRITE_SOURCE: to the target
  // tile in the two target states, else to the source tile. mig_tile_mask carries both as a one-hot mask.
  assign mig_op = ((state == S_READ_SOURCE) | (state == S_READ_TARGET)) ? OP_READ : OP_WRITE;
  assign mig_addr = {index, bucket[7:3]};
  assign mig_data = (state == S_WRITE_TARGET) ? {source_high, source_low} : {target_high, target_low};

endmodule
