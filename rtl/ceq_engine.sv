module ceq_engine #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,

    input  logic                start_init,
    input  logic                cfg_valid,
    output logic                init_busy,
    input  logic                bist_active,

    input  logic                cfg_load,
    input  logic                cfg_tag,
    input  logic [3:0]          cfg_mu,
    input  logic [3:0]          cfg_m,
    input  logic                cfg_hold,
    input  logic [191:0]        cfg_delay,

    input  logic [LANES-1:0]    job_next,
    input  logic [LANES-1:0]    job_valid,
    input  logic [LANES-1:0]    job_rephase,
    input  logic [LANES-1:0]    job_tag,
    input  logic [LANES*9-1:0]  job_addr,
    input  logic [LANES*32-1:0] job_sum_re,
    input  logic [LANES*32-1:0] job_sum_im,
    output logic                queue_overflow,

    output logic [LANES-1:0]    trk_men,
    output logic [LANES-1:0]    trk_wen,
    output logic [LANES-1:0]    trk_ren,
    output logic [LANES*9-1:0]  trk_addr,
    output logic [LANES*32-1:0] trk_din,
    input  logic [LANES*32-1:0] trk_dout,

    output logic [LANES-1:0]    app_we,
    output logic [LANES*9-1:0]  app_addr,
    output logic [LANES*32-1:0] app_din
);

    localparam logic signed [12:0] TARGET = (LANES == 3) ? 13'sd1536 : 13'sd2048;
    localparam int QW = 45;

    function automatic logic signed [15:0] clamp16(input logic signed [33:0] value);
        if (value > 34'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -34'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // configuration slots
    logic [3:0]   slot_mu [2];
    logic [3:0]   slot_m [2];
    logic [1:0]   slot_hold;
    logic [191:0] slot_delay [2];

    for (genvar i = 0; i < 2; i++) begin : g_slot
        logic         load;
        logic         slot_clk;
        logic [3:0]   mu_q;
        logic [3:0]   m_q;
        logic         hold_q;
        logic [191:0] delay_q;

        assign load = cfg_load && (cfg_tag == i[0]);

        ceq_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_mode),
            .gclk        (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                mu_q    <= 4'd2;
                m_q     <= 4'd0;
                hold_q  <= 1'b0;
                delay_q <= '0;
            end else begin
                mu_q    <= cfg_mu;
                m_q     <= cfg_m;
                hold_q  <= cfg_hold;
                delay_q <= cfg_delay;
            end
        end

        assign slot_mu[i]    = mu_q;
        assign slot_m[i]     = m_q;
        assign slot_hold[i]  = hold_q;
        assign slot_delay[i] = delay_q;
    end

    // initialization pass
    logic       init_run;
    logic [8:0] init_count;
    logic       init_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_run  <= 1'b1;
            init_busy <= 1'b1;
        end else begin
            if (start_init) begin
                init_run <= 1'b1;
            end else if (init_run && (init_count == 9'd511)) begin
                init_run <= 1'b0;
            end
            init_busy <= start_init || init_run || !cfg_valid;
        end
    end

    // pass counter, clocked in the pass and in reset
    ceq_clock_gate u_gate_init (
        .clk         (clk),
        .enable      (start_init || init_run || !rst_n),
        .test_enable (test_mode),
        .gclk        (init_clk)
    );

    always_ff @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= '0;
        end else if (start_init) begin
            init_count <= '0;
        end else begin
            init_count <= init_count + 9'd1;
        end
    end

    // job intake and normalization
    logic               in_any;
    logic [1:0]         in_lane;
    logic               in_rephase;
    logic               in_tag;
    logic [8:0]         in_addr;
    logic [31:0]        in_sum_re;
    logic [31:0]        in_sum_im;
    logic [3:0]         in_m;
    logic signed [31:0] in_shift_re;
    logic signed [31:0] in_shift_im;
    logic signed [15:0] in_n_re;
    logic signed [15:0] in_n_im;
    logic [QW-1:0]      in_entry;

    always_comb begin
        in_lane    = '0;
        in_rephase = 1'b0;
        in_tag     = 1'b0;
        in_addr    = '0;
        in_sum_re  = '0;
        in_sum_im  = '0;
        for (int k = 0; k < LANES; k++) begin
            in_lane    = in_lane | ({2{job_valid[k]}} & 2'(k));
            in_rephase = in_rephase | (job_valid[k] & job_rephase[k]);
            in_tag     = in_tag | (job_valid[k] & job_tag[k]);
            in_addr    = in_addr | ({9{job_valid[k]}} & job_addr[9*k +: 9]);
            in_sum_re  = in_sum_re | ({32{job_valid[k]}} & job_sum_re[32*k +: 32]);
            in_sum_im  = in_sum_im | ({32{job_valid[k]}} & job_sum_im[32*k +: 32]);
        end
    end

    assign in_any      = |job_valid;
    assign in_m        = in_tag ? slot_m[1] : slot_m[0];
    assign in_shift_re = $signed(in_sum_re) >>> in_m;
    assign in_shift_im = $signed(in_sum_im) >>> in_m;
    assign in_n_re     = clamp16(34'(in_shift_re));
    assign in_n_im     = clamp16(34'(in_shift_im));
    assign in_entry    = {in_lane, in_addr, in_tag, in_rephase, in_n_re, in_n_im};

    // two-entry queue
    logic          phase;
    logic [1:0]    queue_count;
    logic [QW-1:0] queue_head;
    logic [QW-1:0] queue_tail;
    logic          push;
    logic          pop;
    logic          accept;
    logic          load_head;
    logic          load_tail;

    assign push      = in_any && !bist_active && !init_run;
    assign pop       = phase && (queue_count != 2'd0) && !bist_active;
    assign accept    = push && ((queue_count != 2'd2) || pop);
    assign load_head = (accept && (queue_count == 2'd0))
                    || (accept && pop && (queue_count == 2'd1))
                    || (pop && (queue_count == 2'd2));
    assign load_tail = accept && (((queue_count == 2'd1) && !pop) || ((queue_count == 2'd2) && pop));

    logic [1:0] queue_count_next;

    assign queue_count_next = bist_active ? 2'd0 : (queue_count + {1'b0, accept} - {1'b0, pop});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= 1'b0;
            queue_count    <= '0;
            queue_overflow <= 1'b0;
        end else begin
            phase          <= !phase;
            queue_overflow <= push && !accept;
            queue_count    <= queue_count_next;
        end
    end

    // queue_head ends the worst setup path and stays on the free clock
    always_ff @(posedge clk) begin
        if (load_head) begin
            queue_head <= (queue_count == 2'd2) ? queue_tail : in_entry;
        end
    end

    // The tail loads only when a job arrives behind a waiting one, which the lanes announce a cycle ahead. Its
    // clock is enabled from a register on that forecast, because the intake decode is too late for a gate. The
    // forecast can only be wider than load_tail, which still selects the load.
    logic tail_due;
    logic tail_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_due <= 1'b0;
        end else begin
            tail_due <= (|job_next) && ((queue_count_next == 2'd2) || ((queue_count_next == 2'd1) && phase));
        end
    end

    ceq_clock_gate u_gate_tail (
        .clk         (clk),
        .enable      (tail_due),
        .test_enable (test_mode),
        .gclk        (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        if (load_tail) begin
            queue_tail <= in_entry;
        end
    end

    // Every shared unit selects its operands with its own copy of the phase,
    // because a single register driving all the selects missed timing.
    logic phase_table;
    logic phase_square;
    logic phase_derotate;
    logic phase_error;
    logic phase_product;
    logic phase_step;
    logic phase_apply;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_table    <= 1'b0;
            phase_square   <= 1'b0;
            phase_derotate <= 1'b0;
            phase_error    <= 1'b0;
            phase_product  <= 1'b0;
            phase_step     <= 1'b0;
            phase_apply    <= 1'b0;
        end else begin
            phase_table    <= !phase_table;
            phase_square   <= !phase_square;
            phase_derotate <= !phase_derotate;
            phase_error    <= !phase_error;
            phase_product  <= !phase_product;
            phase_step     <= !phase_step;
            phase_apply    <= !phase_apply;
        end
    end

    // slot valid bits and pipeline clocks
    logic [7:1] valid;
    logic       busy;
    logic       clk_a;
    logic       clk_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else if (bist_active) begin
            valid <= '0;
        end else if (phase) begin
            valid <= {valid[6:1], pop};
        end
    end

    assign busy = pop || (|valid);

    // Each job holds a slot for two cycles, so the pipeline registers load on
    // alternate edges: clk_a at the end of the first cycle, clk_b at the end of the second.
    ceq_clock_gate u_gate_a (
        .clk         (clk),
        .enable      (busy && !phase),
        .test_enable (test_mode),
        .gclk        (clk_a)
    );

    ceq_clock_gate u_gate_b (
        .clk         (clk),
        .enable      (busy && phase),
        .test_enable (test_mode),
        .gclk        (clk_b)
    );

    // queue head fields
    logic [1:0]         head_lane;
    logic [8:0]         head_addr;
    logic               head_tag;
    logic               head_rephase;
    logic signed [15:0] head_n_re;
    logic signed [15:0] head_n_im;
    logic [3:0]         head_path;
    logic [7:0]         head_channel;

    assign {head_lane, head_addr, head_tag, head_rephase, head_n_re, head_n_im} = queue_head;

    if (LANES == 3) begin : g_map3
        assign head_path    = 4'(3 * head_addr[1:0]) + {2'b00, head_lane};
        assign head_channel = {1'b0, head_addr[8:2]};
    end else begin : g_map4
        assign head_path    = {2'(head_addr % 9'd3), head_lane};
        assign head_channel = 8'(head_addr / 9'd3);
    end

    // slot 1: phase index from delay and channel
    logic [1:0]         s1_lane;
    logic [8:0]         s1_addr;
    logic               s1_tag;
    logic               s1_rephase;
    logic signed [15:0] s1_n_re;
    logic signed [15:0] s1_n_im;
    logic [3:0]         s1_path;
    logic [7:0]         s1_offset;
    logic [191:0]       s1_delays;
    logic [15:0]        s1_delay;
    logic [15:0]        s1_theta;
    logic [9:0]         s1_index;

    always_ff @(posedge clk_b) begin
        s1_lane    <= head_lane;
        s1_addr    <= head_addr;
        s1_tag     <= head_tag;
        s1_rephase <= head_rephase;
        s1_n_re    <= head_n_re;
        s1_n_im    <= head_n_im;
        s1_path    <= head_path;
        s1_offset  <= head_channel - 8'd64;
    end

    assign s1_delays = s1_tag ? slot_delay[1] : slot_delay[0];

    always_comb begin
        case (s1_path)
            4'd1:    s1_delay = s1_delays[16 +: 16];
            4'd2:    s1_delay = s1_delays[32 +: 16];
            4'd3:    s1_delay = s1_delays[48 +: 16];
            4'd4:    s1_delay = s1_delays[64 +: 16];
            4'd5:    s1_delay = s1_delays[80 +: 16];
            4'd6:    s1_delay = s1_delays[96 +: 16];
            4'd7:    s1_delay = s1_delays[112 +: 16];
            4'd8:    s1_delay = s1_delays[128 +: 16];
            4'd9:    s1_delay = s1_delays[144 +: 16];
            4'd10:   s1_delay = s1_delays[160 +: 16];
            4'd11:   s1_delay = s1_delays[176 +: 16];
            default: s1_delay = s1_delays[0 +: 16];
        endcase
    end

    assign s1_theta = s1_delay * {{8{s1_offset[7]}}, s1_offset};

    always_ff @(posedge clk_a) begin
        s1_index <= 10'(s1_theta >> 6);
    end

    // sine table, sine in the second cycle and cosine in the first cycle of the next slot
    logic [8:0]  table_index;
    logic [14:0] table_value;
    logic [8:0]  s2_mirror;

    assign table_index = phase_table ? {1'b0, s1_index[7:0]} : s2_mirror;

    ceq_sine_table u_table (
        .index (table_index),
        .value (table_value)
    );

    // slot 2: quadrant signs
    logic [1:0]         s2_lane;
    logic [8:0]         s2_addr;
    logic               s2_tag;
    logic               s2_rephase;
    logic signed [15:0] s2_n_re;
    logic signed [15:0] s2_n_im;
    logic [1:0]         s2_quadrant;
    logic [14:0]        s2_sine_table;
    logic [14:0]        s2_cosine_table;
    logic [14:0]        s2_sine_magnitude;
    logic [14:0]        s2_cosine_magnitude;
    logic signed [15:0] s2_sine;
    logic signed [15:0] s2_cosine;

    always_ff @(posedge clk_b) begin
        s2_lane       <= s1_lane;
        s2_addr       <= s1_addr;
        s2_tag        <= s1_tag;
        s2_rephase    <= s1_rephase;
        s2_n_re       <= s1_n_re;
        s2_n_im       <= s1_n_im;
        s2_quadrant   <= s1_index[9:8];
        s2_mirror     <= 9'd256 - {1'b0, s1_index[7:0]};
        s2_sine_table <= table_value;
    end

    always_ff @(posedge clk_a) begin
        s2_cosine_table <= table_value;
    end

    assign s2_sine_magnitude   = s2_quadrant[0] ? s2_cosine_table : s2_sine_table;
    assign s2_cosine_magnitude = s2_quadrant[0] ? s2_sine_table : s2_cosine_table;
    assign s2_sine             = s2_quadrant[1] ? -$signed({1'b0, s2_sine_magnitude})
                                                : $signed({1'b0, s2_sine_magnitude});
    assign s2_cosine           = (s2_quadrant[0] ^ s2_quadrant[1]) ? -$signed({1'b0, s2_cosine_magnitude})
                                                                   : $signed({1'b0, s2_cosine_magnitude});

    // slot 3: w = n * cis(-theta), real part first
    logic [1:0]         s3_lane;
    logic [8:0]         s3_addr;
    logic               s3_tag;
    logic               s3_rephase;
    logic signed [15:0] s3_n_re;
    logic signed [15:0] s3_n_im;
    logic signed [16:0] s3_n_re_neg;
    logic signed [15:0] s3_cosine;
    logic signed [15:0] s3_sine;
    logic signed [15:0] s3_x1;
    logic signed [16:0] s3_x2;
    logic signed [33:0] s3_sum;
    logic signed [16:0] s3_w;
    logic signed [16:0] s3_w_re;
    logic [31:0]        s3_tracked;

    always_ff @(posedge clk_b) begin
        s3_lane     <= s2_lane;
        s3_addr     <= s2_addr;
        s3_tag      <= s2_tag;
        s3_rephase  <= s2_rephase;
        s3_n_re     <= s2_n_re;
        s3_n_im     <= s2_n_im;
        s3_n_re_neg <= -17'(s2_n_re);
        s3_cosine   <= s2_cosine;
        s3_sine     <= s2_sine;
    end

    assign s3_x1  = phase_derotate ? s3_n_im : s3_n_re;
    assign s3_x2  = phase_derotate ? s3_n_re_neg : 17'(s3_n_im);
    assign s3_sum = 34'(s3_x1 * s3_cosine) + 34'(s3_x2 * s3_sine) + 34'sd8192;
    assign s3_w   = 17'(s3_sum >>> 14);

    // the tracked read was presented in the first cycle of slot 2
    always_ff @(posedge clk_a) begin
        s3_w_re    <= s3_w;
        s3_tracked <= trk_dout[32*s3_lane +: 32];
    end

    // |T|^2, real part in slot 3 and imaginary part in slot 4
    logic signed [15:0] square_in;
    logic [30:0]        square_out;

    assign square_in  = phase_square ? s3_tracked[15:0] : s3_tracked[31:16];
    assign square_out = 31'(square_in * square_in);

    // slot 4: error product P = e * conj(w) and the loop shift
    logic [1:0]         s4_lane;
    logic [8:0]         s4_addr;
    logic               s4_update;
    logic signed [16:0] s4_w_re;
    logic signed [16:0] s4_w_im;
    logic signed [15:0] s4_cosine;
    logic signed [15:0] s4_sine;
    logic [31:0]        s4_tracked;
    logic [3:0]         s4_mu;
    logic [30:0]        s4_square_re;
    logic [31:0]        s4_magnitude;

    always_ff @(posedge clk_b) begin
        s4_lane      <= s3_lane;
        s4_addr      <= s3_addr;
        s4_update    <= !s3_rephase && !(s3_tag ? slot_hold[1] : slot_hold[0]);
        s4_w_re      <= s3_w_re;
        s4_w_im      <= s3_w;
        s4_cosine    <= s3_cosine;
        s4_sine      <= s3_sine;
        s4_tracked   <= s3_tracked;
        s4_mu        <= s3_tag ? slot_mu[1] : slot_mu[0];
        s4_square_re <= square_out;
    end

    always_ff @(posedge clk_a) begin
        s4_magnitude <= 32'(s4_square_re) + 32'(square_out);
    end

    // Beyond 14 bits in either part of w, P is far below -2^15, so only the
    // saturation is kept and the squares stay 14 bits wide.
    logic               s4_large;
    logic signed [13:0] error_in;
    logic [26:0]        error_square;
    logic [26:0]        s4_square_w_re;
    logic signed [29:0] s4_dot;
    logic signed [15:0] s4_p_re;
    logic signed [15:0] s4_p_im;

    assign s4_large     = (s4_w_re[16:13] != {4{s4_w_re[13]}}) || (s4_w_im[16:13] != {4{s4_w_im[13]}});
    assign error_in     = phase_error ? s4_w_im[13:0] : s4_w_re[13:0];
    assign error_square = 27'(error_in * error_in);

    always_ff @(posedge clk_a) begin
        s4_square_w_re <= error_square;
    end

    assign s4_dot  = 30'(TARGET * $signed(s4_w_re[13:0])) - 30'(s4_square_w_re) - 30'(error_square);
    assign s4_p_re = s4_large ? 16'sh8000 : clamp16(34'(s4_dot >>> 10));
    assign s4_p_im = clamp16(34'((-(31'(TARGET) * 31'(s4_w_im))) >>> 10));

    // E is the least even exponent from 20 with |T|^2 <= 2^E, and the
    // rounding shift E + mu - 16 is applied as one less and a final halving
    logic [5:0] s4_below;
    logic [4:0] s4_exponent_shift;

    for (genvar j = 0; j < 6; j++) begin : g_below
        assign s4_below[j] = s4_magnitude <= (32'd1 << (20 + 2 * j));
    end

    always_comb begin
        if (s4_below[0]) begin
            s4_exponent_shift = 5'd3;
        end else if (s4_below[1]) begin
            s4_exponent_shift = 5'd5;
        end else if (s4_below[2]) begin
            s4_exponent_shift = 5'd7;
        end else if (s4_below[3]) begin
            s4_exponent_shift = 5'd9;
        end else if (s4_below[4]) begin
            s4_exponent_shift = 5'd11;
        end else if (s4_below[5]) begin
            s4_exponent_shift = 5'd13;
        end else begin
            s4_exponent_shift = 5'd15;
        end
    end

    // Away from lock the shift from |T|^2 alone can make the step overshoot past the far side of the target, so
    // the shift is at least G - 10, with G the least exponent from 14 to 27 with |w|^2 <= 3 * 2^(G - 1). That
    // keeps the loop's error factor 1 - |w|^2 / 2^(s + 10) between -1/2 and 1 from any state.
    logic [27:0] s4_power;
    logic [4:0]  s4_power_shift;
    logic [4:0]  s4_mu_shift;

    assign s4_power = 28'(s4_square_w_re) + 28'(error_square);

    always_comb begin
        s4_power_shift = 5'd16;
        for (int k = 26; k >= 14; k--) begin
            if (s4_power <= (28'd3 << (k - 1))) begin
                s4_power_shift = 5'(k - 11);
            end
        end
        if (s4_large) begin
            s4_power_shift = 5'd16;
        end
    end

    assign s4_mu_shift = s4_exponent_shift + {1'b0, s4_mu};

    // slot 5: loop step Q = P * T, real part first
    logic [1:0]         s5_lane;
    logic [8:0]         s5_addr;
    logic               s5_update;
    logic [4:0]         s5_mu_shift;
    logic [4:0]         s5_power_shift;
    logic [4:0]         s5_shift;
    logic signed [15:0] s5_p_re;
    logic signed [15:0] s5_p_im;
    logic signed [15:0] s5_t_re;
    logic signed [15:0] s5_t_im;
    logic signed [16:0] s5_t_im_neg;
    logic signed [15:0] s5_cosine;
    logic signed [15:0] s5_sine;
    logic signed [15:0] s5_m1;
    logic signed [16:0] s5_m2;
    logic signed [32:0] s5_q;
    logic signed [32:0] s5_q_re;

    always_ff @(posedge clk_b) begin
        s5_lane     <= s4_lane;
        s5_addr     <= s4_addr;
        s5_update   <= s4_update;
        s5_mu_shift    <= s4_mu_shift;
        s5_power_shift <= s4_power_shift;
        s5_p_re     <= s4_p_re;
        s5_p_im     <= s4_p_im;
        s5_t_re     <= s4_tracked[15:0];
        s5_t_im     <= s4_tracked[31:16];
        s5_t_im_neg <= -17'($signed(s4_tracked[31:16]));
        s5_cosine   <= s4_cosine;
        s5_sine     <= s4_sine;
    end

    assign s5_m1 = phase_product ? s5_t_im : s5_t_re;
    assign s5_m2 = phase_product ? 17'(s5_t_re) : s5_t_im_neg;
    assign s5_q  = 33'(s5_p_re * s5_m1) + 33'(s5_p_im * s5_m2);

    // the step takes the shift only in the second cycle of the slot, so the larger bound is chosen in the first
    always_ff @(posedge clk_a) begin
        s5_q_re  <= s5_q;
        s5_shift <= (s5_power_shift > s5_mu_shift) ? s5_power_shift : s5_mu_shift;
    end

    // rounding shift and step, real part in slot 5 and imaginary part in slot 6
    logic [1:0]         s6_lane;
    logic [8:0]         s6_addr;
    logic               s6_update;
    logic [4:0]         s6_shift;
    logic signed [15:0] s6_t_re;
    logic signed [15:0] s6_t_im;
    logic signed [15:0] s6_cosine;
    logic signed [15:0] s6_sine;
    logic signed [32:0] s6_q_im;
    logic signed [15:0] s6_next_re;
    logic signed [15:0] s6_next_im;

    logic signed [32:0] step_q;
    logic [4:0]         step_shift;
    logic signed [15:0] step_t;
    logic               step_update;
    logic signed [32:0] step_scaled;
    logic signed [18:0] step_clamped;
    logic signed [18:0] step_rounded;
    logic signed [15:0] step_result;

    assign step_q      = phase_step ? s5_q_re : s6_q_im;
    assign step_shift  = phase_step ? s5_shift : s6_shift;
    assign step_t      = phase_step ? s5_t_re : s6_t_im;
    assign step_update = phase_step ? s5_update : s6_update;

    // Any value beyond the 19-bit clamp saturates T' the same way.
    assign step_scaled  = step_q >>> step_shift;
    assign step_clamped = (step_scaled > 33'sh3ffff) ? 19'sh3ffff
                        : (step_scaled < -33'sh40000) ? 19'sh40000
                        : step_scaled[18:0];
    assign step_rounded = (step_clamped >>> 1) + $signed({18'd0, step_clamped[0]});
    assign step_result  = step_update ? clamp16(34'(step_t) + 34'(step_rounded)) : step_t;

    always_ff @(posedge clk_b) begin
        s6_lane    <= s5_lane;
        s6_addr    <= s5_addr;
        s6_update  <= s5_update;
        s6_shift   <= s5_shift;
        s6_t_re    <= s5_t_re;
        s6_t_im    <= s5_t_im;
        s6_cosine  <= s5_cosine;
        s6_sine    <= s5_sine;
        s6_q_im    <= s5_q;
        s6_next_re <= step_result;
    end

    always_ff @(posedge clk_a) begin
        s6_next_im <= step_result;
    end

    // The magnitude floor turns the old coefficient by 90 degrees. A fixed floor value can lie where the
    // cable's path to lock passes the floor again, and the loop would return to it for ever.
    logic signed [22:0] floor_square;
    logic               floor_taken;
    logic signed [15:0] floor_re;

    assign floor_re = (s6_t_im == -16'sd32768) ? 16'sh7fff : -s6_t_im;

    assign floor_square = 23'($signed(s6_next_re[10:0]) * $signed(s6_next_re[10:0]))
                        + 23'($signed(s6_next_im[10:0]) * $signed(s6_next_im[10:0]));
    assign floor_taken  = s6_update
                       && (s6_next_re[15:10] == {6{s6_next_re[10]}})
                       && (s6_next_im[15:10] == {6{s6_next_im[10]}})
                       && (floor_square < 23'sd1048576);

    // slot 7: applied coefficient A' = T' * cis(theta), real part first
    logic [1:0]         s7_lane;
    logic [8:0]         s7_addr;
    logic signed [15:0] s7_next_re;
    logic signed [15:0] s7_next_im;
    logic signed [16:0] s7_next_im_neg;
    logic signed [15:0] s7_cosine;
    logic signed [15:0] s7_sine;
    logic signed [15:0] s7_m1;
    logic signed [16:0] s7_x2;
    logic signed [15:0] s7_m2;
    logic signed [33:0] s7_sum;
    logic signed [15:0] s7_applied;
    logic signed [15:0] s7_applied_re;

    always_ff @(posedge clk_b) begin
        s7_lane        <= s6_lane;
        s7_addr        <= s6_addr;
        s7_next_re     <= floor_taken ? floor_re : s6_next_re;
        s7_next_im     <= floor_taken ? s6_t_re : s6_next_im;
        s7_next_im_neg <= floor_taken ? -17'(s6_t_re) : -17'(s6_next_im);
        s7_cosine      <= s6_cosine;
        s7_sine        <= s6_sine;
    end

    assign s7_m1      = phase_apply ? s7_sine : s7_cosine;
    assign s7_x2      = phase_apply ? 17'(s7_next_im) : s7_next_im_neg;
    assign s7_m2      = phase_apply ? s7_cosine : s7_sine;
    assign s7_sum     = 34'(s7_next_re * s7_m1) + 34'(s7_x2 * s7_m2) + 34'sd8192;
    assign s7_applied = clamp16(s7_sum >>> 14);

    always_ff @(posedge clk_a) begin
        s7_applied_re <= s7_applied;
    end

    // table ports
    logic [LANES-1:0] trk_men_q;
    logic [LANES-1:0] trk_wen_q;
    logic [LANES-1:0] trk_ren_q;
    logic [8:0]       trk_addr_q;
    logic [31:0]      trk_din_q;
    logic [LANES-1:0] app_we_q;
    logic [8:0]       app_addr_q;
    logic [31:0]      app_din_q;
    logic             read_tracked;
    logic             write_tracked;
    logic             write_applied;

    // reads go out in the first cycle of a slot and writes in the second
    assign read_tracked  = valid[1] && phase;
    assign write_tracked = valid[7] && !phase;
    assign write_applied = valid[7] && phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_men_q <= '0;
            trk_wen_q <= '0;
            trk_ren_q <= '0;
            app_we_q  <= '0;
        end else begin
            trk_men_q <= '0;
            trk_wen_q <= '0;
            trk_ren_q <= '0;
            app_we_q  <= '0;
            if (init_run) begin
                trk_men_q <= '1;
                trk_wen_q <= '1;
                app_we_q  <= '1;
            end else begin
                if (read_tracked) begin
                    trk_men_q[s1_lane] <= 1'b1;
                    trk_ren_q[s1_lane] <= 1'b1;
                end
                if (write_tracked) begin
                    trk_men_q[s7_lane] <= 1'b1;
                    trk_wen_q[s7_lane] <= 1'b1;
                end
                if (write_applied) begin
                    app_we_q[s7_lane] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (init_run) begin
            trk_addr_q <= init_count;
            trk_din_q  <= 32'h0000_4000;
            app_addr_q <= init_count;
            app_din_q  <= 32'h0000_4000;
        end else begin
            if (read_tracked) begin
                trk_addr_q <= s1_addr;
            end
            if (write_tracked) begin
                trk_addr_q <= s7_addr;
                trk_din_q  <= {s7_next_im, s7_next_re};
            end
            if (write_applied) begin
                app_addr_q <= s7_addr;
                app_din_q  <= {s7_applied, s7_applied_re};
            end
        end
    end

    // the memory test owns the macros while it is active
    assign trk_men  = trk_men_q & {LANES{!bist_active}};
    assign trk_wen  = trk_wen_q & {LANES{!bist_active}};
    assign trk_ren  = trk_ren_q & {LANES{!bist_active}};
    assign trk_addr = {LANES{trk_addr_q}};
    assign trk_din  = {LANES{trk_din_q}};
    assign app_we   = app_we_q & {LANES{!bist_active}};
    assign app_addr = {LANES{app_addr_q}};
    assign app_din  = {LANES{app_din_q}};

endmodule
