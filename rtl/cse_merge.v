// Action merge of four tiles onto one action stream. Each tile writes into
// its own queue, a round-robin arbiter moves one head per cycle into the
// output register at the pins, and a skid register catches the action that
// was already picked when act_ready falls. A tile's credit goes back only
// when its action is accepted at the pins, so credits return in order.
module cse_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   tile_clk,

  input  wire [3:0]   tile_act_valid,
  input  wire [383:0] tile_act_data,
  output reg  [3:0]   tile_act_credit,

  output reg          act_valid,
  input  wire         act_ready,
  output reg  [95:0]  act_data
);

  wire [3:0]   head_valid;
  wire [383:0] head_data;
  wire [3:0]   pop;

  // per-tile queues
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_queue
      cse_merge_queue u_queue (
        .clk        (tile_clk[t]),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (tile_act_valid[t]),
        .push_data  (tile_act_data[96*t +: 96]),
        .pop        (pop[t]),
        .head_valid (head_valid[t]),
        .head_data  (head_data[96*t +: 96])
      );
    end
  endgenerate

  // round-robin pick
  reg  [1:0] pointer;
  reg        skid_valid;
  reg [95:0] skid_data;
  reg [1:0]  skid_tile;
  reg [1:0]  act_tile;

  wire [7:0] doubled = {head_valid, head_valid};
  wire [3:0] rotated = doubled[{1'b0, pointer} +: 4];
  wire [3:0] first = rotated & ~(rotated - 4'd1);
  wire [7:0] restored = {4'b0000, first} << pointer;
  wire [3:0] pick = restored[7:4] | restored[3:0];
  wire [1:0] pick_tile = {pick[3] | pick[2], pick[3] | pick[1]};

  wire in_fire = (|head_valid) & ~skid_valid;
  wire out_fire = act_valid & act_ready;
  wire out_load = ~act_valid | act_ready;

  assign pop = pick & {4{in_fire}};

  // the pick is one-hot
  wire [95:0] pick_data = (head_data[95:0] & {96{pick[0]}}) |
                          (head_data[191:96] & {96{pick[1]}}) |
                          (head_data[287:192] & {96{pick[2]}}) |
                          (head_data[383:288] & {96{pick[3]}});

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      act_valid <= 1'b0;
      skid_valid <= 1'b0;
      tile_act_credit <= 4'd0;
    end else begin
      if (in_fire)
        pointer <= pick_tile + 2'd1;
      if (out_load)
        act_valid <= skid_valid | in_fire;
      if (in_fire & ~out_load)
        skid_valid <= 1'b1;
      else if (out_load)
        skid_valid <= 1'b0;
      tile_act_credit[0] <= out_fire & (act_tile == 2'd0);
      tile_act_credit[1] <= out_fire & (act_tile == 2'd1);
      tile_act_credit[2] <= out_fire & (act_tile == 2'd2);
      tile_act_credit[3] <= out_fire & (act_tile == 2'd3);
    end
  end

  // Skid and output registers
  // Both load on enables rather than clock gates: their enables follow act_ready from the pin, and a gate's
  // clock runs ahead of its registers' by the branch below it, which left too little of the cycle.
  always @(posedge clk) begin
    if (in_fire & ~out_load) begin
      skid_data <= pick_data;
      skid_tile <= pick_tile;
    end
  end

  // output register, cleared by reset so that act_data is never unknown
  always @(posedge clk) begin
    if (!rst_n) begin
      act_data <= 96'd0;
      act_tile <= 2'd0;
    end else if (out_load & skid_valid) begin
      act_data <= skid_data;
      act_tile <= skid_tile;
    end else if (out_load & in_fire) begin
      act_data <= pick_data;
      act_tile <= pick_tile;
    end
  end

endmodule
