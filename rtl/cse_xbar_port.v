// Crossbar output register at one tile, with the credit and copy return hops
module cse_xbar_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         sel_valid,
  input  wire [3:0]   sel_source,
  input  wire [383:0] stream_bus,
  input  wire [127:0] mig_bus_data,
  input  wire [2:0]   mig_bus_op,
  input  wire [7:0]   mig_bus_addr,

  output reg          in_valid,
  output reg  [2:0]   in_op,
  output reg  [7:0]   in_addr,
  output reg  [127:0] in_data,
  input  wire         in_credit,
  input  wire         copy_valid,
  input  wire [63:0]  copy_data,

  output reg          credit_return,
  output reg          copy_return_valid,
  output reg  [63:0]  copy_return_data
);

  // one-hot select at the tile
  wire [127:0] source_data = (stream_bus[127:0] & {128{sel_source[0]}}) |
                             (stream_bus[255:128] & {128{sel_source[1]}}) |
                             (stream_bus[383:256] & {128{sel_source[2]}}) |
                             (mig_bus_data & {128{sel_source[3]}});

  wire in_clk;

  cse_clock_gate u_gate_in (
    .clk     (clk),
    .en      (sel_valid),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    in_data <= source_data;
    in_op <= sel_source[3] ? mig_bus_op : {1'b0, sel_source[2], sel_source[1]};
    in_addr <= mig_bus_addr;
  end

  // valid and the returned credit
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credit_return <= 1'b0;
      copy_return_valid <= 1'b0;
    end else begin
      in_valid <= sel_valid;
      credit_return <= in_credit;
      copy_return_valid <= copy_valid;
    end
  end

  // Copy return, masked here so that the returns of all tiles can be ORed. The hop at the tile leaves the
  // wire along the band and the OR a cycle of their own.
  always @(posedge clk)
    copy_return_data <= copy_data & {64{copy_valid}};

endmodule
