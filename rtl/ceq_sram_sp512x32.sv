module ceq_sram_sp512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din
);

    logic [31:0] macro_dout;

    // memory enables held low while the scan chains shift
    logic enable;
    logic bist_enable;

    assign enable = men && !scan_en;
    assign bist_enable = bist_men && !scan_en;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    // The macro changes A_DOUT only on an edge that reads, so the register at its pins is clocked only on the
    // edge after one. The read is taken after the macro's own BIST_EN select, from a register to keep the enable
    // short.
    logic read;
    logic read_q;
    logic dout_clk;

    assign read = bist_en ? (bist_enable && bist_ren) : (enable && ren);

    always_ff @(posedge clk) begin
        read_q <= read;
    end

    ceq_clock_gate u_gate_dout (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (test_mode),
        .gclk        (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
        dout <= macro_dout;
    end

    // test points
    // Scan observes every functional input pin in exclusive-or groups, with the memory enable apart from the
    // write and read enables. The bank is clocked in shift, capture and the memory test, never in function, so
    // that its chain neighbours' scan inputs keep a timed path in the functional modes.
    logic observe_clk;

    ceq_clock_gate u_gate_observe (
        .clk         (clk),
        .enable      (bist_en),
        .test_enable (test_mode),
        .gclk        (observe_clk)
    );

    (* keep *) logic [6:0] observe;

    always_ff @(posedge observe_clk) begin
        observe[0] <= ^din[7:0];
        observe[1] <= ^din[15:8];
        observe[2] <= ^din[23:16];
        observe[3] <= ^din[31:24];
        observe[4] <= ^{addr, enable};
        observe[5] <= wen;
        observe[6] <= ren;
    end

endmodule
