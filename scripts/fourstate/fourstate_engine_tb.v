// Four-state reset check of the engine, for its RTL or a netlist
`timescale 1ns/1ps

module fourstate_engine_tb;

    // Both resets pass a two-flop synchroniser. The core reset is registered
    // once more in the stretch counter and once more in each region's copy
    // (the plan's Clocks and resets), so the top's own registers are reset at
    // the fifth clk edge, and the APB registers at the third apb_pclk edge.
    localparam CORE_RESET_LATENCY = 5;
    localparam APB_RESET_LATENCY = 3;
    localparam CORE_RESET_CYCLES = 8;
    localparam APB_RESET_CYCLES = 4;

    integer idle_cycles;
    integer traffic_cycles;
    integer seed;
    reg known_data = 1'b0;

    reg clk = 1'b0;
    reg apb_pclk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_presetn = 1'b0;

    always #0.5 clk = !clk;

    // APB clock 100 MHz, off the core clock's grid
    initial begin
        #0.3;
        forever #5.02 apb_pclk = !apb_pclk;
    end

    reg  [2:0]   evt_valid = 3'd0;
    wire [2:0]   evt_ready;
    reg  [127:0] evt_data [0:2];
    reg          act0_ready = 1'b0;
    reg          act1_ready = 1'b0;
    wire         act0_valid;
    wire         act1_valid;
    wire [95:0]  act0_data;
    wire [95:0]  act1_data;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'bx;
    reg  [31:0]  apb_pwdata = 32'bx;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [31:0]  scan_out;

    initial begin
        evt_data[0] = 128'bx;
        evt_data[1] = 128'bx;
        evt_data[2] = 128'bx;
    end

    cse dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rx_evt_valid  (evt_valid[0]),
        .rx_evt_ready  (evt_ready[0]),
        .rx_evt_data   (evt_data[0]),
        .ack_evt_valid (evt_valid[1]),
        .ack_evt_ready (evt_ready[1]),
        .ack_evt_data  (evt_data[1]),
        .tx_evt_valid  (evt_valid[2]),
        .tx_evt_ready  (evt_ready[2]),
        .tx_evt_data   (evt_data[2]),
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
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_phase    (2'd0),
        .scan_in       (32'd0),
        .scan_out      (scan_out)
    );

    // control outputs of each domain, sampled mid-cycle
    wire [4:0] core_control = {evt_ready, act0_valid, act1_valid};
    wire [1:0] apb_control = {apb_pready, apb_pslverr};

    function [127:0] core_name;
        input integer bit_index;
        case (bit_index)
            4: core_name = "tx_evt_ready";
            3: core_name = "ack_evt_ready";
            2: core_name = "rx_evt_ready";
            1: core_name = "act0_valid";
            default: core_name = "act1_valid";
        endcase
    endfunction

    integer cycle = 0;
    integer apb_cycle = 0;
    integer samples = 0;
    integer unknown = 0;
    integer first_unknown = -1;
    integer unknown_at_start = 0;
    integer k;
    reg [4:0] core_bad = 5'd0;
    reg [1:0] apb_bad = 2'd0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge apb_pclk)
        apb_cycle <= apb_cycle + 1;

    initial begin
        #0.25;
        for (k = 0; k < 5; k = k + 1)
            if (core_control[k] !== 1'b0 && core_control[k] !== 1'b1)
                unknown_at_start = unknown_at_start + 1;
        for (k = 0; k < 2; k = k + 1)
            if (apb_control[k] !== 1'b0 && apb_control[k] !== 1'b1)
                unknown_at_start = unknown_at_start + 1;
    end

    always @(negedge clk) begin
        if (cycle >= CORE_RESET_LATENCY) begin
            samples = samples + 1;
            for (k = 0; k < 5; k = k + 1) begin
                if (core_control[k] !== 1'b0 && core_control[k] !== 1'b1) begin
                    unknown = unknown + 1;
                    if (!core_bad[k])
                        $display("fourstate: clk cycle %0d: %0s is %b", cycle, core_name(k), core_control[k]);
                    core_bad[k] = 1'b1;
                    if (first_unknown < 0)
                        first_unknown = cycle;
                end
            end
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_cycle >= APB_RESET_LATENCY) begin
            samples = samples + 1;
            for (k = 0; k < 2; k = k + 1) begin
                if (apb_control[k] !== 1'b0 && apb_control[k] !== 1'b1) begin
                    unknown = unknown + 1;
                    if (!apb_bad[k])
                        $display("fourstate: apb_pclk cycle %0d: %0s is %b", apb_cycle,
                                 k ? "apb_pready" : "apb_pslverr", apb_control[k]);
                    apb_bad[k] = 1'b1;
                    if (first_unknown < 0)
                        first_unknown = cycle;
                end
            end
        end
    end

    // Event sources keep valid and data until the transfer. Idle data and
    // the reserved event bits are X, so no control path may read them.
    reg traffic = 1'b0;
    integer events = 0;
    integer actions = 0;
    integer stream;

    reg [127:0] next_data;

    always @(posedge clk) begin
        for (stream = 0; stream < 3; stream = stream + 1) begin
            if (evt_valid[stream] && evt_ready[stream] === 1'b1)
                events = events + 1;
            if (!evt_valid[stream] || evt_ready[stream] === 1'b1) begin
                if (traffic && ($random(seed) & 1)) begin
                    next_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
                    next_data[127:100] = known_data ? 28'd0 : 28'bx;
                    next_data[15:13] = known_data ? 3'd0 : 3'bx;
                    evt_valid[stream] <= 1'b1;
                    evt_data[stream] <= next_data;
                end else begin
                    evt_valid[stream] <= 1'b0;
                    evt_data[stream] <= known_data ? 128'd0 : 128'bx;
                end
            end
        end
        if (act0_valid === 1'b1 && act0_ready)
            actions = actions + 1;
        if (act1_valid === 1'b1 && act1_ready)
            actions = actions + 1;
        act0_ready <= traffic && ($random(seed) & 3) != 0;
        act1_ready <= traffic && ($random(seed) & 3) != 0;
    end

    // APB transfers
    integer apb_transfers = 0;
    integer apb_errors = 0;
    reg [31:0] apb_read;

    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer waited;
        begin
            @(posedge apb_pclk);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= write || known_data ? data : 32'bx;
            @(posedge apb_pclk);
            apb_penable <= 1'b1;
            waited = 0;
            @(posedge apb_pclk);
            while (apb_pready !== 1'b1 && waited < 200) begin
                waited = waited + 1;
                @(posedge apb_pclk);
            end
            apb_read = apb_prdata;
            if (apb_pready !== 1'b1)
                $display("fourstate: APB access to %h not answered in 200 cycles", address);
            else
                apb_transfers = apb_transfers + 1;
            if (apb_pslverr === 1'b1)
                apb_errors = apb_errors + 1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_paddr <= known_data ? 12'd0 : 12'bx;
            apb_pwdata <= known_data ? 32'd0 : 32'bx;
        end
    endtask

    reg [31:0] status_after_idle;

    initial begin
        if (!$value$plusargs("idle=%d", idle_cycles))
            idle_cycles = 400;
        if (!$value$plusargs("traffic=%d", traffic_cycles))
            traffic_cycles = 500;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        known_data = $test$plusargs("known_data");

        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                rst_n <= 1'b1;
            end
            begin
                repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
                apb_presetn <= 1'b1;
            end
        join
        repeat (idle_cycles) @(posedge clk);
        apb_access(1'b0, 12'h004, 32'd0);
        status_after_idle = apb_read;

        // traffic, configuration and one migration
        traffic <= 1'b1;
        fork
            repeat (traffic_cycles) @(posedge clk);
            begin
                apb_access(1'b0, 12'h000, 32'd0);
                apb_access(1'b1, 12'h010, 32'h0000_0200);
                apb_access(1'b0, 12'h42c, 32'd0);
                apb_access(1'b1, 12'h040, 32'h0000_050b);
                apb_access(1'b0, 12'h044, 32'd0);
                apb_access(1'b1, 12'h044, 32'h0000_0006);
            end
        join
        traffic <= 1'b0;
        act0_ready <= 1'b1;
        act1_ready <= 1'b1;
        repeat (50) @(posedge clk);

        $display("fourstate: engine: %0d of 7 control outputs unknown before the first edge", unknown_at_start);
        $display("fourstate: engine: %0d clk cycles, %0d samples, %0d unknown", cycle, samples, unknown);
        $display("fourstate: engine: STATUS %h after idle, %0d events, %0d actions, %0d APB transfers (%0d with pslverr)",
                 status_after_idle, events, actions, apb_transfers, apb_errors);
        if (unknown != 0)
            $display("FOURSTATE FAIL: first unknown control output near clk cycle %0d", first_unknown);
        else if (unknown_at_start == 0)
            $display("FOURSTATE FAIL: the run did not start from unknown registers");
        else if (status_after_idle[0] !== 1'b1 || events == 0 || actions == 0 || apb_transfers != 7)
            $display("FOURSTATE FAIL: the engine did not leave reset, run traffic and answer APB");
        else
            $display("FOURSTATE PASS");
        $finish;
    end

endmodule
