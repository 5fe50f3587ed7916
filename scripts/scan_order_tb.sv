`timescale 1ns/1ps
module scan_order_tb;
    localparam int MAX_SHIFTS = 8192;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic test_mode;
    logic scan_en;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;
    wire [95:0] m_axis_eq_tdata;
    wire [7:0] ring_out_data;
    wire m_axis_eq_tvalid;
    wire m_axis_eq_tuser;
    wire ring_out_valid;
    wire bist_done;
    wire bist_fail;

    gusty_ceq dut (
        .clk(clk),
        .rst_n(1'b1),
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
        .ring_rst_n(1'b1),
        .ring_in_data(8'd0),
        .ring_in_valid(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bist_mode(1'b0),
        .bist_start(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    real period;
    int shifts;
    int samples;
    int shift;
    string vectors_file;
    logic [7:0] vectors [MAX_SHIFTS];
    event sample;

    initial begin
        if (!$value$plusargs("period=%f", period) || !$value$plusargs("shifts=%d", shifts)
                || !$value$plusargs("samples=%d", samples) || !$value$plusargs("vectors=%s", vectors_file)
                || !$value$plusargs("test_mode=%b", test_mode) || !$value$plusargs("scan_en=%b", scan_en))
            $fatal(1, "period, shifts, samples, vectors, test_mode and scan_en must be given");
        if (period <= 0.0 || shifts < samples || shifts > MAX_SHIFTS)
            $fatal(1, "period %f or %0d shifts out of range", period, shifts);
        $readmemb(vectors_file, vectors, 0, shifts - 1);

        // both clocks in phase
        fork
            forever begin
                #(period / 2);
                clk = ~clk;
                ring_clk = ~ring_clk;
            end
        join_none

        // shift on the rising edges, read and drive at the falling ones
        scan_in = vectors[0];
        for (shift = 1; shift <= shifts; shift++) begin
            @(negedge clk);
            if (shift > shifts - samples) begin
                $display("shift %0d scan_out %b", shift, scan_out);
                -> sample;
                #1;
            end
            if (shift < shifts)
                scan_in = vectors[shift];
        end
        $display("scan order done after %0d shifts", shifts);
        $finish;
    end
endmodule
