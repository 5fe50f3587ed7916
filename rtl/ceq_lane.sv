module ceq_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        bist_active,

    input  logic        in_valid,
    input  logic        in_tuser,
    input  logic [8:0]  in_addr,
    input  logic [15:0] in_x,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_armed,
    input  logic        in_rephase,
    input  logic        in_tag,
    input  logic        in_sr,
    input  logic        in_si,
    input  logic        in_cancel,

    output logic        out_valid,
    output logic        out_tuser,
    output logic [1:0]  out_group,
    output logic [23:0] out_y,

    output logic        job_next,
    output logic        job_valid,
    output logic        job_rephase,
    output logic        job_tag,
    output logic [8:0]  job_addr,
    output logic [31:0] job_sum_re,
    output logic [31:0] job_sum_im,

    input  logic        trk_men,
    input  logic        trk_wen,
    input  logic        trk_ren,
    input  logic [8:0]  trk_addr,
    input  logic [31:0] trk_din,
    output logic [31:0] trk_dout,

    input  logic        app_we,
    input  logic [8:0]  app_addr,
    input  logic [31:0] app_din,

    input  logic        bist_en,
    input  logic        bist_s_men,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic [8:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    input  logic        bist_s_cmp,
    input  logic        bist_a_cmp,
    input  logic        bist_b_cmp,
    input  logic [31:0] bist_a_exp,
    input  logic [31:0] bist_b_exp,
    input  logic        bist_clear,
    output logic [3:0]  fail
);

    typedef struct packed {
        logic       valid;
        logic       tuser;
        logic [8:0] addr;
        logic       first;
        logic       last;
        logic       armed;
        logic       rephase;
        logic       tag;
        logic       sr;
        logic       si;
    } beat_t;

    beat_t beat_s1;
    beat_t beat_s2;
    beat_t beat_s3;
    beat_t beat_s4;
    beat_t beat_s5;
    beat_t beat_s6;

    // stage 1 is the aligner's register, and a beat that met a framing or noise error is disarmed at stage 2
    assign beat_s1.valid = in_valid;
    assign beat_s1.tuser = in_tuser;
    assign beat_s1.addr = in_addr;
    assign beat_s1.first = in_first;
    assign beat_s1.last = in_last;
    assign beat_s1.armed = in_armed;
    assign beat_s1.rephase = in_rephase;
    assign beat_s1.tag = in_tag;
    assign beat_s1.sr = in_sr;
    assign beat_s1.si = in_si;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_s2 <= '0;
            beat_s3 <= '0;
            beat_s4 <= '0;
            beat_s5 <= '0;
            beat_s6 <= '0;
        end else begin
            beat_s2 <= beat_s1;
            beat_s2.armed <= beat_s1.armed && !in_cancel;
            beat_s3 <= beat_s2;
            beat_s4 <= beat_s3;
            beat_s5 <= beat_s4;
            beat_s6 <= beat_s5;
        end
    end

    // applied table read, port A at stage 1, data on the pins register at stage 3
    logic        app_read;
    logic [31:0] app_dout;
    logic [31:0] app_b_dout;

    assign app_read = in_valid && !bist_active;

    // write-through of an engine write that meets the read in the same cycle
    logic        bypass_s2;
    logic        bypass_s3;
    logic [31:0] bypass_data_s2;
    logic [31:0] bypass_data_s3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_s2 <= 1'b0;
            bypass_s3 <= 1'b0;
            bypass_data_s2 <= '0;
            bypass_data_s3 <= '0;
        end else begin
            bypass_s2 <= app_we && in_valid && (app_addr == in_addr);
            bypass_s3 <= bypass_s2;
            bypass_data_s2 <= app_din;
            bypass_data_s3 <= bypass_data_s2;
        end
    end

    // sample delayed to meet the coefficient
    logic [15:0] x_s2;
    logic [15:0] x_s3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_s2 <= '0;
            x_s3 <= '0;
        end else begin
            x_s2 <= in_x;
            x_s3 <= x_s2;
        end
    end

    // complex multiply, products at stage 4
    logic [31:0]        coef;
    logic signed [7:0]  xr;
    logic signed [7:0]  xi;
    logic signed [15:0] ar;
    logic signed [15:0] ai;

    assign coef = bypass_s3 ? bypass_data_s3 : app_dout;
    assign xr = x_s3[7:0];
    assign xi = x_s3[15:8];
    assign ar = coef[15:0];
    assign ai = coef[31:16];

    logic signed [23:0] xr_ar_s4;
    logic signed [23:0] xi_ai_s4;
    logic signed [23:0] xr_ai_s4;
    logic signed [23:0] xi_ar_s4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xr_ar_s4 <= '0;
            xi_ai_s4 <= '0;
            xr_ai_s4 <= '0;
            xi_ar_s4 <= '0;
        end else begin
            xr_ar_s4 <= xr * ar;
            xi_ai_s4 <= xi * ai;
            xr_ai_s4 <= xr * ai;
            xi_ar_s4 <= xi * ar;
        end
    end

    // sums at stage 5
    logic signed [24:0] pr_s5;
    logic signed [24:0] pi_s5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pr_s5 <= '0;
            pi_s5 <= '0;
        end else begin
            pr_s5 <= 25'(xr_ar_s4) - 25'(xi_ai_s4);
            pi_s5 <= 25'(xr_ai_s4) + 25'(xi_ar_s4);
        end
    end

    // round half up and saturate to 12 bits at stage 6
    logic signed [24:0] pr_round;
    logic signed [24:0] pi_round;
    logic signed [12:0] pr_shift;
    logic signed [12:0] pi_shift;
    logic signed [11:0] yr_next;
    logic signed [11:0] yi_next;

    assign pr_round = pr_s5 + 25'sd2048;
    assign pi_round = pi_s5 + 25'sd2048;
    assign pr_shift = 13'(pr_round >>> 12);
    assign pi_shift = 13'(pi_round >>> 12);
    assign yr_next = ceq_saturate(pr_shift);
    assign yi_next = ceq_saturate(pi_shift);

    logic signed [11:0] yr_s6;
    logic signed [11:0] yi_s6;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            yr_s6 <= '0;
            yi_s6 <= '0;
        end else begin
            yr_s6 <= yr_next;
            yi_s6 <= yi_next;
        end
    end

    assign out_valid = beat_s6.valid;
    assign out_tuser = beat_s6.tuser;
    assign out_group = beat_s6.addr[1:0];
    assign out_y = {yi_s6, yr_s6};

    // accumulator read, port A at stage 4, data on the pins register at stage 6
    logic        acc_read;
    logic [31:0] acc_re_dout;
    logic [31:0] acc_im_dout;
    logic [31:0] acc_re_b_dout;
    logic [31:0] acc_im_b_dout;

    assign acc_read = beat_s4.valid && !beat_s4.first && !bist_active;

    // correlation term y * conj(sgn(n)) at stage 7
    logic signed [13:0] yr_wide;
    logic signed [13:0] yi_wide;
    logic signed [13:0] yr_by_sr;
    logic signed [13:0] yi_by_si;
    logic signed [13:0] yi_by_sr;
    logic signed [13:0] yr_by_si;

    assign yr_wide = 14'(yr_s6);
    assign yi_wide = 14'(yi_s6);
    assign yr_by_sr = beat_s6.sr ? -yr_wide : yr_wide;
    assign yi_by_si = beat_s6.si ? -yi_wide : yi_wide;
    assign yi_by_sr = beat_s6.sr ? -yi_wide : yi_wide;
    assign yr_by_si = beat_s6.si ? -yr_wide : yr_wide;

    logic signed [13:0] qr_s7;
    logic signed [13:0] qi_s7;
    logic [31:0]        acc_re_s7;
    logic [31:0]        acc_im_s7;
    logic               valid_s7;
    logic               first_s7;
    logic               handover_s7;
    logic               rephase_s7;
    logic               tag_s7;
    logic [8:0]         addr_s7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qr_s7 <= '0;
            qi_s7 <= '0;
            acc_re_s7 <= '0;
            acc_im_s7 <= '0;
            valid_s7 <= 1'b0;
            first_s7 <= 1'b0;
            handover_s7 <= 1'b0;
            rephase_s7 <= 1'b0;
            tag_s7 <= 1'b0;
            addr_s7 <= '0;
        end else begin
            qr_s7 <= yr_by_sr + yi_by_si;
            qi_s7 <= yi_by_sr - yr_by_si;
            acc_re_s7 <= acc_re_dout;
            acc_im_s7 <= acc_im_dout;
            valid_s7 <= beat_s6.valid;
            first_s7 <= beat_s6.first;
            handover_s7 <= beat_s6.valid && ((beat_s6.last && beat_s6.armed) || beat_s6.rephase);
            rephase_s7 <= beat_s6.rephase;
            tag_s7 <= beat_s6.tag;
            addr_s7 <= beat_s6.addr;
        end
    end

    // a hand-over one cycle ahead, for the engine's queue clock
    assign job_next = handover_s7;

    // sum at stage 8, the first frame of a window takes the term alone
    logic [31:0] term_re;
    logic [31:0] term_im;
    logic [31:0] sum_re;
    logic [31:0] sum_im;

    assign term_re = 32'(qr_s7);
    assign term_im = 32'(qi_s7);
    assign sum_re = first_s7 ? term_re : acc_re_s7 + term_re;
    assign sum_im = first_s7 ? term_im : acc_im_s7 + term_im;

    logic write_s8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_s8 <= 1'b0;
            job_valid <= 1'b0;
            job_rephase <= 1'b0;
            job_tag <= 1'b0;
            job_addr <= '0;
            job_sum_re <= '0;
            job_sum_im <= '0;
        end else begin
            write_s8 <= valid_s7;
            job_valid <= handover_s7;
            job_rephase <= rephase_s7;
            job_tag <= tag_s7;
            job_addr <= addr_s7;
            job_sum_re <= sum_re;
            job_sum_im <= sum_im;
        end
    end

    // write-back through port B, taken by the macro at stage 9
    logic acc_write;

    assign acc_write = write_s8 && !bist_active;

    // macros
    ceq_sram_tp512x32 u_applied (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .a_men       (app_read),
        .a_wen       (1'b0),
        .a_ren       (app_read),
        .a_addr      (in_addr),
        .a_din       ('0),
        .a_dout      (app_dout),
        .b_men       (app_we),
        .b_wen       (app_we),
        .b_ren       (1'b0),
        .b_addr      (app_addr),
        .b_din       (app_din),
        .b_dout      (app_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_a_wen),
        .a_bist_ren  (bist_a_ren),
        .a_bist_addr (bist_a_addr),
        .a_bist_din  (bist_a_din),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_b_wen),
        .b_bist_ren  (bist_b_ren),
        .b_bist_addr (bist_b_addr),
        .b_bist_din  (bist_b_din)
    );

    ceq_sram_tp512x32 u_accumulator_re (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .a_men       (acc_read),
        .a_wen       (1'b0),
        .a_ren       (acc_read),
        .a_addr      (beat_s4.addr),
        .a_din       ('0),
        .a_dout      (acc_re_dout),
        .b_men       (acc_write),
        .b_wen       (acc_write),
        .b_ren       (1'b0),
        .b_addr      (job_addr),
        .b_din       (job_sum_re),
        .b_dout      (acc_re_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_a_wen),
        .a_bist_ren  (bist_a_ren),
        .a_bist_addr (bist_a_addr),
        .a_bist_din  (bist_a_din),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_b_wen),
        .b_bist_ren  (bist_b_ren),
        .b_bist_addr (bist_b_addr),
        .b_bist_din  (bist_b_din)
    );

    ceq_sram_tp512x32 u_accumulator_im (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .a_men       (acc_read),
        .a_wen       (1'b0),
        .a_ren       (acc_read),
        .a_addr      (beat_s4.addr),
        .a_din       ('0),
        .a_dout      (acc_im_dout),
        .b_men       (acc_write),
        .b_wen       (acc_write),
        .b_ren       (1'b0),
        .b_addr      (job_addr),
        .b_din       (job_sum_im),
        .b_dout      (acc_im_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_a_wen),
        .a_bist_ren  (bist_a_ren),
        .a_bist_addr (bist_a_addr),
        .a_bist_din  (bist_a_din),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_b_wen),
        .b_bist_ren  (bist_b_ren),
        .b_bist_addr (bist_b_addr),
        .b_bist_din  (bist_b_din)
    );

    ceq_sram_sp512x32 u_tracked (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (trk_men),
        .wen       (trk_wen),
        .ren       (trk_ren),
        .addr      (trk_addr),
        .din       (trk_din),
        .dout      (trk_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_a_wen),
        .bist_ren  (bist_a_ren),
        .bist_addr (bist_a_addr),
        .bist_din  (bist_a_din)
    );

    // memory test collars, port B read only on the two-port macros
    logic [2:0] fail_a;
    logic [2:0] fail_b;
    logic       fail_tracked;

    ceq_mbist_collar u_collar_applied_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_a_cmp),
        .exp        (bist_a_exp),
        .dout       (app_dout),
        .fail       (fail_a[0])
    );

    ceq_mbist_collar u_collar_applied_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_b_cmp),
        .exp        (bist_b_exp),
        .dout       (app_b_dout),
        .fail       (fail_b[0])
    );

    ceq_mbist_collar u_collar_accumulator_re_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_a_cmp),
        .exp        (bist_a_exp),
        .dout       (acc_re_dout),
        .fail       (fail_a[1])
    );

    ceq_mbist_collar u_collar_accumulator_re_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_b_cmp),
        .exp        (bist_b_exp),
        .dout       (acc_re_b_dout),
        .fail       (fail_b[1])
    );

    ceq_mbist_collar u_collar_accumulator_im_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_a_cmp),
        .exp        (bist_a_exp),
        .dout       (acc_im_dout),
        .fail       (fail_a[2])
    );

    ceq_mbist_collar u_collar_accumulator_im_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_b_cmp),
        .exp        (bist_b_exp),
        .dout       (acc_im_b_dout),
        .fail       (fail_b[2])
    );

    ceq_mbist_collar u_collar_tracked (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_clear (bist_clear),
        .cmp        (bist_s_cmp),
        .exp        (bist_a_exp),
        .dout       (trk_dout),
        .fail       (fail_tracked)
    );

    assign fail = {fail_tracked, fail_a[2] || fail_b[2], fail_a[1] || fail_b[1], fail_a[0] || fail_b[0]};

    function automatic logic signed [11:0] ceq_saturate(input logic signed [12:0] value);
        if (value > 13'sd2047) begin
            return 12'sd2047;
        end
        if (value < -13'sd2048) begin
            return -12'sd2048;
        end
        return value[11:0];
    endfunction

endmodule
