// Event stream ingress: a three-entry buffer at the pins so that ready
// comes straight from a register. Ready is held low until the engine is
// ready. It is computed from the occupancy and this cycle's push only, not
// from the steering stage's pop, so the pop (which comes from the crossbar's
// grant) ends at the pointers; the third entry covers the event that may
// arrive while ready is still high, and one event per cycle passes while the
// steering stage keeps up.
module cse_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         engine_ready,

  input  wire         evt_valid,
  output reg          evt_ready,
  input  wire [127:0] evt_data,

  output wire         out_valid,
  output wire [127:0] out_data,
  input  wire         out_pop
);

  wire [383:0] entries;
  reg [2:0]   write_ptr;
  reg [2:0]   read_ptr;
  reg [1:0]   count;

  wire push = evt_valid & evt_ready;
  wire pop = out_pop & out_valid;

  // pointers are one-hot and rotate 001, 010, 100
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 3'b001;
      read_ptr <= 3'b001;
      evt_ready <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push)
        write_ptr <= {write_ptr[1:0], write_ptr[2]};
      if (pop)
        read_ptr <= {read_ptr[1:0], read_ptr[2]};
      // ready while the entries after this cycle's push, counted without its pop,
      // leave room for one more
      evt_ready <= engine_ready & ((count + {1'b0, push}) != 2'd3);
    end
  end

  // entries
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [127:0] entry;

      cse_clock_gate u_gate_entry (
        .clk     (clk),
        .en      (push & write_ptr[i]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= evt_data;

      assign entries[128*i +: 128] = entry;
    end
  endgenerate

  assign out_valid = (count != 2'd0);
  assign out_data = (entries[127:0] & {128{read_ptr[0]}}) | (entries[255:128] & {128{read_ptr[1]}}) |
                    (entries[383:256] & {128{read_ptr[2]}});

endmodule
