// Steering: the 256-entry owner table and, per stream, the head register,
// the lookup register and the hold queue in front of the crossbar. An event
// leaves the ingress into the head register, is looked up from there into
// the lookup register and then requests its owner tile. An event of a held
// bucket is never requested; it moves into its stream's hold queue, and once
// the hold is released that queue is served before the lookup register.
// The request to the crossbar starts from registers: the lookup register or
// the hold queue's output register, selected by registered state. It is a
// one-hot mask of the owner tile, zero when the stream requests nothing:
// each owner register has a one-hot copy beside it, loaded with the same
// value, so that no arbiter decodes a tile number inside the request and
// grant cycle.
// When the two entries of a migration flip, every waiting event of the two
// buckets takes its new owner in place.
module cse_steer (
  input  wire         clk,
  input  wire [2:0]   hold_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [2:0]   in_valid,
  input  wire [383:0] in_data,
  output wire [2:0]   in_pop,

  output wire [23:0]  req_mask,
  output wire [383:0] req_data,
  input  wire [2:0]   req_grant,

  input  wire         hold_active,
  input  wire [7:0]   hold_bucket_a,
  input  wire [7:0]   hold_bucket_b,
  input  wire         hold_active_next,
  input  wire [7:0]   hold_bucket_a_next,
  input  wire [7:0]   hold_bucket_b_next,

  input  wire         flip,
  input  wire [23:0]  flip_row,
  input  wire [7:0]   flip_bucket_a,
  input  wire [2:0]   flip_owner_a,
  input  wire [7:0]   flip_bucket_b,
  input  wire [2:0]   flip_owner_b,

  input  wire [4:0]   row_class,
  output wire [23:0]  row_owner,

  output wire         waiting
);

  localparam [23:0] RESET_ROW = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // decoded AND-OR reads of the table
  function [23:0] class_row;
    input [767:0] rows;
    input [4:0]   class_sel;
    integer       k;
    begin
      class_row = 24'd0;
      for (k = 0; k < 32; k = k + 1)
        class_row = class_row | (rows[24*k +: 24] & {24{class_sel == k[4:0]}});
    end
  endfunction

  function [2:0] row_entry;
    input [23:0] row;
    input [2:0]  entry_sel;
    integer      k;
    begin
      row_entry = 3'd0;
      for (k = 0; k < 8; k = k + 1)
        row_entry = row_entry | (row[3*k +: 3] & {3{entry_sel == k[2:0]}});
    end
  endfunction

  // owner table, one gated row per bucket class
  wire [767:0] table_flat;

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : g_row
      localparam [4:0] CLASS = r;
      wire       row_clk;
      reg [23:0] row;

      // a flip rewrites the whole row of the class from the new row
      cse_clock_gate u_gate_row (
        .clk     (clk),
        .en      (~rst_n | (flip & (flip_bucket_a[7:3] == CLASS))),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always @(posedge row_clk)
        row <= rst_n ? flip_row : RESET_ROW;

      assign table_flat[24*r +: 24] = row;
    end
  endgenerate

  assign row_owner = class_row(table_flat, row_class);

  // stream lanes
  wire [2:0] lane_waiting;

  genvar s;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_stream
      // Head register: the ingress head, one cycle ahead of its look-up, so that the table look-up starts
      // from a register rather than behind the ingress's read pointer and entry select. It moves on whenever
      // the lookup register takes it, and it takes the next ingress event in the same cycle.
      reg          head_valid;
      reg [127:0]  head_data;
      wire [127:0] head_in = head_data;
      wire [7:0]   bucket_in = head_in[7:0];
      wire [23:0]  row_in = class_row(table_flat, bucket_in[7:3]);
      wire [2:0]   owner_in = row_entry(row_in, bucket_in[2:0]);

      reg          lookup_valid;
      reg [127:0]  lookup_data;
      reg [2:0]    lookup_owner;
      reg [7:0]    lookup_owner_onehot;
      reg          lookup_waited;
      wire [7:0]   lookup_bucket = lookup_data[7:0];

      wire         hq_nonempty;
      wire         hq_nonempty_next;
      wire         hq_full;
      wire         hq_head_valid;
      wire [127:0] hq_data;
      wire [7:0]   hq_owner_onehot;

      // held by the running migration: the head register's event against the hold
      // now, for the wait flag
      wire held_in = hold_active & ((bucket_in == hold_bucket_a) | (bucket_in == hold_bucket_b));

      // The lookup register's event held by the running migration, kept in
      // a register of its own so that the crossbar request starts from
      // registers. It is loaded with the compare of the lookup register's
      // next event against the hold after this edge, so it always equals
      // the compare of the lookup register against the hold now.
      reg  lookup_held;
      wire held_next_in = hold_active_next &
                          ((bucket_in == hold_bucket_a_next) | (bucket_in == hold_bucket_b_next));
      wire held_next_kept = hold_active_next &
                            ((lookup_bucket == hold_bucket_a_next) | (lookup_bucket == hold_bucket_b_next));

      // owners after a flip in this cycle
      reg [2:0] owner_in_fixed;
      reg [2:0] lookup_owner_fixed;

      always @* begin
        if (flip & (bucket_in == flip_bucket_a))
          owner_in_fixed = flip_owner_a;
        else if (flip & (bucket_in == flip_bucket_b))
          owner_in_fixed = flip_owner_b;
        else
          owner_in_fixed = owner_in;
        if (flip & (lookup_bucket == flip_bucket_a))
          lookup_owner_fixed = flip_owner_a;
        else if (flip & (lookup_bucket == flip_bucket_b))
          lookup_owner_fixed = flip_owner_b;
        else
          lookup_owner_fixed = lookup_owner;
      end

      // request: the hold queue first once the hold is released; while its oldest event moves into the queue's
      // output register the stream requests nothing, so no later event overtakes it. Whether the queue goes
      // first is a register, loaded with the queue's occupancy and the hold as they stand after the edge, so
      // that it always equals hq_nonempty & ~hold_active and the request's select starts from a register.
      reg  hq_first;

      always @(posedge clk)
        hq_first <= hq_nonempty_next & ~hold_active_next;

      wire req_valid = hq_first ? hq_head_valid : (lookup_valid & ~lookup_held);
      assign req_mask[8*s +: 8] = {8{req_valid}} & (hq_first ? hq_owner_onehot : lookup_owner_onehot);
      assign req_data[128*s +: 128] = hq_first ? hq_data : lookup_data;

      wire hq_pop = req_grant[s] & hq_first;
      wire lookup_granted = req_grant[s] & ~hq_first;
      wire lookup_to_hq = lookup_held & ~hq_full;
      wire lookup_free = ~lookup_valid | lookup_granted | lookup_to_hq;
      wire lookup_load = lookup_free & head_valid;
      wire head_free = ~head_valid | lookup_free;
      wire head_load = head_free & in_valid[s];

      assign in_pop[s] = head_load;

      // head register; its data loads on an enable, like the look-up data, since the load follows the grant
      always @(posedge clk) begin
        if (!rst_n)
          head_valid <= 1'b0;
        else if (head_free)
          head_valid <= in_valid[s];
      end

      always @(posedge clk) begin
        if (head_load)
          head_data <= in_data[128*s +: 128];
      end

      // lookup register
      always @(posedge clk) begin
        if (!rst_n) begin
          lookup_valid <= 1'b0;
          lookup_waited <= 1'b0;
          lookup_held <= 1'b0;
        end else if (lookup_free) begin
          lookup_valid <= head_valid;
          lookup_waited <= head_valid & held_in;
          lookup_held <= head_valid & held_next_in;
        end else begin
          lookup_waited <= lookup_waited | lookup_held;
          lookup_held <= lookup_valid & held_next_kept;
        end
      end

      wire [2:0] lookup_owner_next = lookup_load ? owner_in_fixed : lookup_owner_fixed;

      // The look-up data and owner load on enables rather than clock gates: the load follows the crossbar's
      // grant, and a gate's clock runs ahead of its registers' by the branch below it.
      always @(posedge clk) begin
        if (lookup_load)
          lookup_data <= head_in;
        if (lookup_load | flip) begin
          lookup_owner <= lookup_owner_next;
          // decoded ahead of the select, which follows the crossbar's grant
          lookup_owner_onehot <= lookup_load ? (8'd1 << owner_in_fixed) : (8'd1 << lookup_owner_fixed);
        end
      end

      cse_hold_queue u_hold_queue (
        .clk           (hold_clk[s]),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .push          (lookup_to_hq),
        .push_data     (lookup_data),
        .push_owner    (lookup_owner_fixed),
        .pop           (hq_pop),
        .nonempty      (hq_nonempty),
        .nonempty_next (hq_nonempty_next),
        .full          (hq_full),
        .head_valid    (hq_head_valid),
        .head_data     (hq_data),
        .head_owner    (),
        .head_owner_onehot (hq_owner_onehot),
        .flip          (flip),
        .flip_bucket_a (flip_bucket_a),
        .flip_owner_a  (flip_owner_a),
        .flip_bucket_b (flip_bucket_b),
        .flip_owner_b  (flip_owner_b)
      );

      assign lane_waiting[s] = hq_nonempty | (lookup_valid & lookup_waited);
    end
  endgenerate

  assign waiting = |lane_waiting;

endmodule
