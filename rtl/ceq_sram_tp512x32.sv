module ceq_sram_tp512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_dout,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout,
    input  logic        bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [8:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [8:0]  b_bist_addr,
    input  logic [31:0] b_bist_din
);

    logic [31:0] macro_a_dout;
    logic [31:0] macro_b_dout;

    // Every memory enable is held low while the scan chains shift, so that the shifted data neither reads nor
    // writes the macro. This keeps the macros quiet in scan shift, and capture is not affected.
    logic a_enable;
    logic b_enable;
    logic a_bist_enable;
    logic b_bist_enable;

    assign a_enable = a_men && !scan_en;
    assign b_enable = b_men && !scan_en;
    assign a_bist_enable = a_bist_men && !scan_en;
    assign b_bist_enable = b_bist_men && !scan_en;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_enable),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_enable),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // read data registers at the macro pins
    always_ff @(posedge clk) begin
        a_dout <= macro_a_dout;
    end

    // The macro changes B_DOUT only on an edge that reads port B, so the register is clocked only on the edge
    // after one. The read is taken after the macro's own BIST_EN select, from a register to keep the enable short.
    logic b_read;
    logic b_read_q;
    logic b_dout_clk;

    assign b_read = bist_en ? (b_bist_enable && b_bist_ren) : (b_enable && b_ren);

    always_ff @(posedge clk) begin
        b_read_q <= b_read;
    end

    ceq_clock_gate u_gate_b_dout (
        .clk         (clk),
        .enable      (b_read_q),
        .test_enable (test_mode),
        .gclk        (b_dout_clk)
    );

    always_ff @(posedge b_dout_clk) begin
        b_dout <= macro_b_dout;
    end

    // test points
    // Scan observes every functional input pin that is not tied, in exclusive-or groups. A memory enable and the
    // read or write enable of its port follow one register, so they go to different groups, where a fault on
    // the shared net cannot cancel. The bank is clocked in shift, capture and the memory test, never in function.
    // Its outputs reach the scan inputs of its chain neighbours, and with a clock held off in every functional
    // mode those inputs would have no timed path there.
    logic observe_clk;

    ceq_clock_gate u_gate_observe (
        .clk         (clk),
        .enable      (bist_en),
        .test_enable (test_mode),
        .gclk        (observe_clk)
    );

    (* keep *) logic [7:0] observe;

    always_ff @(posedge observe_clk) begin
        observe[0] <= ^b_din[7:0];
        observe[1] <= ^b_din[15:8];
        observe[2] <= ^b_din[23:16];
        observe[3] <= ^b_din[31:24];
        observe[4] <= ^{b_addr, b_enable};
        observe[5] <= b_wen;
        observe[6] <= ^{a_addr, a_enable};
        observe[7] <= a_ren;
    end

endmodule
