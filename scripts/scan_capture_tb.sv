`timescale 1ns/1ps
module scan_capture_tb;
    localparam int MAX_SHIFTS = 1 << 17;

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
    int length;
    int patterns;
    int order [$];
    int site;
    bit stuck;
    int pattern;
    int step;
    int shift;
    string order_text;
    string vectors_file;
    string expected_file;
    string record_file;
    int record;
    logic shift_test_mode;
    logic shift_scan_en;
    logic capture_test_mode;
    logic capture_scan_en;
    logic [7:0] vectors [MAX_SHIFTS];
    logic [7:0] expected [MAX_SHIFTS];
    event plant;
    event lift;

    // a bit differs only where both runs know it
    function automatic bit differs(logic [7:0] value, logic [7:0] reference);
        for (int bit_index = 0; bit_index < 8; bit_index++)
            if (!$isunknown(value[bit_index]) && !$isunknown(reference[bit_index])
                    && value[bit_index] != reference[bit_index])
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        if (!$value$plusargs("period=%f", period) || !$value$plusargs("length=%d", length)
                || !$value$plusargs("patterns=%d", patterns) || !$value$plusargs("vectors=%s", vectors_file)
                || !$value$plusargs("shift_test_mode=%b", shift_test_mode)
                || !$value$plusargs("shift_scan_en=%b", shift_scan_en)
                || !$value$plusargs("capture_test_mode=%b", capture_test_mode)
                || !$value$plusargs("capture_scan_en=%b", capture_scan_en))
            $fatal(1, "period, length, patterns, vectors and the modes' test_mode and scan_en must be given");
        if (period <= 0.0 || length < 1 || patterns < 1 || patterns * length > MAX_SHIFTS)
            $fatal(1, "period %f, %0d patterns of %0d shifts out of range", period, patterns, length);
        $readmemb(vectors_file, vectors, 0, patterns * length - 1);

        // patterns in the order given
        if (!$value$plusargs("order=%s", order_text))
            $fatal(1, "order must be given");
        begin
            int value = 0;
            bit digits = 1'b0;
            for (int index = 0; index <= order_text.len(); index++) begin
                if (index < order_text.len() && order_text[index] >= "0" && order_text[index] <= "9") begin
                    value = value * 10 + (order_text[index] - "0");
                    digits = 1'b1;
                end else if (digits) begin
                    if (value >= patterns)
                        $fatal(1, "pattern %0d of %0d", value, patterns);
                    order.push_back(value);
                    value = 0;
                    digits = 1'b0;
                end
            end
        end

        // the fault-free run records the unload, a faulty run compares against it
        if (!$value$plusargs("site=%d", site))
            site = -1;
        if (!$value$plusargs("stuck=%b", stuck))
            stuck = 1'b0;
        if (site < 0) begin
            if (!$value$plusargs("record=%s", record_file))
                $fatal(1, "the fault-free run needs record");
            record = $fopen(record_file, "w");
            if (record == 0)
                $fatal(1, "cannot write %s", record_file);
        end else begin
            if (!$value$plusargs("expected=%s", expected_file))
                $fatal(1, "a faulty run needs expected");
            $readmemb(expected_file, expected, 0, patterns * length - 1);
        end

        // both clocks in phase
        fork
            forever begin
                #(period / 2);
                clk = ~clk;
                ring_clk = ~ring_clk;
            end
        join_none

        // Each pattern is shifted in while the previous capture is shifted out. Inputs change and outputs are read
        // at the falling edges, so that every rising edge is a shift or the capture.
        test_mode = shift_test_mode;
        scan_en = shift_scan_en;
        for (step = 0; step <= order.size(); step++) begin
            for (shift = 0; shift < length; shift++) begin
                @(negedge clk);
                if (step > 0 && shift == 0) begin
                    -> lift;
                    test_mode = shift_test_mode;
                    scan_en = shift_scan_en;
                    #1;
                end
                if (step > 0) begin
                    if (site < 0)
                        $fdisplay(record, "%b", scan_out);
                    else if (differs(scan_out, expected[pattern * length + shift])) begin
                        $display("caught pattern %0d shift %0d scan_out %b expected %b", pattern, shift + 1, scan_out,
                                 expected[pattern * length + shift]);
                        $finish;
                    end
                end
                scan_in = step < order.size() ? vectors[order[step] * length + shift] : '0;
            end
            if (step < order.size()) begin
                @(negedge clk);
                pattern = order[step];
                test_mode = capture_test_mode;
                scan_en = capture_scan_en;
                #1;
                -> plant;
                #1;
            end
        end
        if (site < 0) begin
            $fclose(record);
            $display("scan capture recorded %0d patterns of %0d shifts", order.size(), length);
        end else
            $display("missed after %0d patterns", order.size());
        $finish;
    end
endmodule
