`timescale 1ns/1ps
module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam int COMPARED = 256;
    localparam int MAX_BITS = 8192;
    localparam real SHIFT_PERIOD = 40.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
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
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bist_mode(1'b0),
        .bist_start(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    always #(SHIFT_PERIOD / 2) clk = ~clk;
    always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

    int length [CHAINS];
    bit pattern [CHAINS][MAX_BITS];
    int straight_wrong [CHAINS];
    int inverted_wrong [CHAINS];
    int first_wrong [CHAINS];
    logic first_value [CHAINS];
    int shifts = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]))
                $fatal(1, "chain %0d: no length given", chain);
            if (length[chain] < 1 || length[chain] + COMPARED > MAX_BITS)
                $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
            if (length[chain] + COMPARED > shifts)
                shifts = length[chain] + COMPARED;
            for (int index = 0; index < MAX_BITS; index++)
                pattern[chain][index] = $urandom_range(1);
            straight_wrong[chain] = 0;
            inverted_wrong[chain] = 0;
            first_wrong[chain] = -1;
        end

        // shift on the rising edges, drive and compare at the falling ones
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = pattern[chain][0];
        for (int count = 1; count <= shifts; count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                position = count - length[chain];
                if (position >= 0 && position < COMPARED) begin
                    if (scan_out[chain] !== pattern[chain][position]) begin
                        straight_wrong[chain]++;
                        if (first_wrong[chain] < 0) begin
                            first_wrong[chain] = count;
                            first_value[chain] = scan_out[chain];
                        end
                    end
                    if (scan_out[chain] !== !pattern[chain][position])
                        inverted_wrong[chain]++;
                end
                scan_in[chain] = pattern[chain][count];
            end
        end

        // a chain with an odd number of inverters returns the complement
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (straight_wrong[chain] != 0 && inverted_wrong[chain] == 0) begin
                $display("chain %0d: %0d flip-flops, 0 of %0d bits wrong, inverted", chain, length[chain], COMPARED);
            end else begin
                $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong", chain, length[chain],
                         straight_wrong[chain], COMPARED);
                if (straight_wrong[chain] != 0)
                    $error("chain %0d: shift %0d gave %b, %b expected", chain, first_wrong[chain],
                           first_value[chain], pattern[chain][first_wrong[chain] - length[chain]]);
            end
        end
        $display("scan shift done after %0d shifts", shifts);
        $finish;
    end
endmodule
