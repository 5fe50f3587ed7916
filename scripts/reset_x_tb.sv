`timescale 1ns/1ps
module reset_x_tb;
    localparam real CLOCK_PERIOD = 8.333;
    localparam real RING_PERIOD = 40.0;
    localparam int RESET_CYCLES = 4;
    localparam int RUN_CYCLES = 100;
    localparam int OUTPUTS = 6;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    wire [95:0] m_axis_eq_tdata;
    wire m_axis_eq_tvalid;
    wire m_axis_eq_tuser;
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    wire [7:0] scan_out;
    wire bist_done;
    wire bist_fail;

    gusty_ceq dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_sample_tdata(64'd0),
        .s_axis_sample_tvalid(1'b0),
        .s_axis_sample_tuser(1'b0),
        .s_axis_noise_tdata(16'd0),
        .s_axis_noise_tvalid(1'b0),
        .s_axis_noise_tuser(1'b0),
        .m_axis_eq_tdata(m_axis_eq_tdata),
        .m_axis_eq_tvalid(m_axis_eq_tvalid),
        .m_axis_eq_tuser(m_axis_eq_tuser),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_data(8'd0),
        .ring_in_valid(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .bist_mode(1'b0),
        .bist_start(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    always #(CLOCK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    string names [OUTPUTS] = '{"m_axis_eq_tvalid", "m_axis_eq_tuser", "m_axis_eq_tdata", "bist_done", "bist_fail",
                               "ring_out_valid"};
    int samples [OUTPUTS] = '{default: 0};
    int unknown [OUTPUTS] = '{default: 0};
    realtime first_unknown [OUTPUTS];
    bit core_released = 1'b0;
    bit ring_released = 1'b0;

    task automatic sample(int index, bit is_unknown);
        samples[index]++;
        if (is_unknown) begin
            if (unknown[index] == 0)
                first_unknown[index] = $realtime;
            unknown[index]++;
        end
    endtask

    // outputs at the falling edges of their clocks
    always @(negedge clk) if (core_released) begin
        sample(0, $isunknown(m_axis_eq_tvalid));
        sample(1, $isunknown(m_axis_eq_tuser));
        sample(2, $isunknown(m_axis_eq_tdata));
        sample(3, $isunknown(bist_done));
        sample(4, $isunknown(bist_fail));
    end

    always @(negedge ring_clk) if (ring_released) begin
        sample(5, $isunknown(ring_out_valid));
    end

    // both resets at their minimum length
    initial begin
        $timeformat(-9, 2, " ns", 0);
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                core_released = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                ring_released = 1'b1;
            end
        join
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] != 0)
                $error("%s unknown in %0d of %0d samples after reset, first at %t", names[index], unknown[index],
                       samples[index], first_unknown[index]);
            else
                $display("%s known in all %0d samples after reset", names[index], samples[index]);
        end
        $display("reset check done");
        $finish;
    end
endmodule
