module gusty_ceq #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [63:0] s_axis_sample_tdata,
    input  logic        s_axis_sample_tvalid,
    input  logic        s_axis_sample_tuser,
    input  logic [15:0] s_axis_noise_tdata,
    input  logic        s_axis_noise_tvalid,
    input  logic        s_axis_noise_tuser,

    output logic [95:0] m_axis_eq_tdata,
    output logic        m_axis_eq_tvalid,
    output logic        m_axis_eq_tuser,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        bist_mode,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    // resets
    logic core_rst_n;
    logic ring_core_rst_n;

    ceq_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    ceq_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // scan chains are stitched in layout
    assign scan_out = '0;

    // memory test controls
    logic bist_mode_sync;
    logic bist_start_sync;

    ceq_sync #(
        .WIDTH (2)
    ) u_bist_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({bist_start, bist_mode}),
        .q     ({bist_start_sync, bist_mode_sync})
    );

    logic        bist_active;
    logic        bist_exit;
    logic        bist_en;
    logic        bist_s_men;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;
    logic [8:0]  bist_a_addr;
    logic [31:0] bist_a_din;
    logic        bist_b_men;
    logic        bist_b_wen;
    logic        bist_b_ren;
    logic [8:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic        bist_s_cmp;
    logic        bist_a_cmp;
    logic        bist_b_cmp;
    logic [31:0] bist_a_exp;
    logic [31:0] bist_b_exp;
    logic        bist_clear;
    logic [15:0] bist_fail_in;
    logic        bist_clock_enable;
    logic        bist_clk;

    // the controller clock runs only around a test
    assign bist_clock_enable = bist_mode_sync || bist_active || bist_exit || bist_done;

    ceq_clock_gate u_bist_clock_gate (
        .clk         (clk),
        .enable      (bist_clock_enable),
        .test_enable (test_mode),
        .gclk        (bist_clk)
    );

    ceq_mbist u_mbist (
        .clk         (bist_clk),
        .rst_n       (core_rst_n),
        .bist_mode   (bist_mode_sync),
        .bist_start  (bist_start_sync),
        .scan_en     (scan_en),
        .bist_active (bist_active),
        .bist_exit   (bist_exit),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_en     (bist_en),
        .bist_s_men  (bist_s_men),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_ren  (bist_a_ren),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men),
        .bist_b_wen  (bist_b_wen),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_s_cmp  (bist_s_cmp),
        .bist_a_cmp  (bist_a_cmp),
        .bist_b_cmp  (bist_b_cmp),
        .bist_a_exp  (bist_a_exp),
        .bist_b_exp  (bist_b_exp),
        .bist_clear  (bist_clear),
        .fail_in     (bist_fail_in)
    );

    // register ring and configuration crossing
    logic [3:0]   loop_mu;
    logic [3:0]   loop_m;
    logic         loop_hold;
    logic [191:0] loop_delay;
    logic         clear_request;
    logic         clear_taken;
    logic [5:0]   status_ring;
    logic [5:0]   status_core;

    ceq_ring_node #(
        .LANES (LANES)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .test_mode      (test_mode),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .loop_mu        (loop_mu),
        .loop_m         (loop_m),
        .loop_hold      (loop_hold),
        .delay          (loop_delay),
        .clear_request  (clear_request),
        .clear_taken    (clear_taken),
        .status         (status_ring)
    );

    logic         cfg_valid;
    logic         cfg_new;
    logic [3:0]   cfg_mu;
    logic [3:0]   cfg_m;
    logic         cfg_hold;
    logic [191:0] cfg_delay;
    logic         clear_pulse;

    ceq_config_cdc u_config_cdc (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_core_rst_n),
        .test_mode     (test_mode),
        .loop_mu       (loop_mu),
        .loop_m        (loop_m),
        .loop_hold     (loop_hold),
        .delay         (loop_delay),
        .clear_request (clear_request),
        .clear_taken   (clear_taken),
        .status_ring   (status_ring),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_valid     (cfg_valid),
        .cfg_new       (cfg_new),
        .cfg_mu        (cfg_mu),
        .cfg_m         (cfg_m),
        .cfg_hold      (cfg_hold),
        .cfg_delay     (cfg_delay),
        .clear_pulse   (clear_pulse),
        .status_core   (status_core)
    );

    // input aligner
    logic [LANES-1:0]    lane_valid;
    logic [LANES-1:0]    lane_tuser;
    logic [LANES*9-1:0]  lane_addr;
    logic [LANES*16-1:0] lane_x;
    logic [LANES-1:0]    lane_first;
    logic [LANES-1:0]    lane_last;
    logic [LANES-1:0]    lane_armed;
    logic [LANES-1:0]    lane_rephase;
    logic [LANES-1:0]    lane_tag;
    logic [LANES-1:0]    lane_sr;
    logic [LANES-1:0]    lane_si;
    logic                cfg_load;
    logic                cfg_tag;
    logic [3:0]          applied_mu;
    logic [3:0]          applied_m;
    logic                applied_hold;
    logic [191:0]        applied_delay;
    logic                init_busy;
    logic                cancel_beat;
    logic                locked;
    logic                frame_error_pulse;
    logic                noise_error_pulse;

    ceq_aligner #(
        .LANES (LANES)
    ) u_aligner (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .init_busy     (init_busy),
        .bist_active   (bist_active),
        .sample_tdata  (s_axis_sample_tdata),
        .sample_tvalid (s_axis_sample_tvalid),
        .sample_tuser  (s_axis_sample_tuser),
        .noise_tdata   (s_axis_noise_tdata),
        .noise_tvalid  (s_axis_noise_tvalid),
        .noise_tuser   (s_axis_noise_tuser),
        .cfg_valid     (cfg_valid),
        .cfg_mu        (cfg_mu),
        .cfg_m         (cfg_m),
        .cfg_hold      (cfg_hold),
        .cfg_delay     (cfg_delay),
        .lane_valid    (lane_valid),
        .lane_tuser    (lane_tuser),
        .lane_addr     (lane_addr),
        .lane_x        (lane_x),
        .lane_first    (lane_first),
        .lane_last     (lane_last),
        .lane_armed    (lane_armed),
        .lane_rephase  (lane_rephase),
        .lane_tag      (lane_tag),
        .lane_sr       (lane_sr),
        .lane_si       (lane_si),
        .load          (cfg_load),
        .load_tag      (cfg_tag),
        .load_mu       (applied_mu),
        .load_m        (applied_m),
        .load_hold     (applied_hold),
        .load_delay    (applied_delay),
        .cancel_beat   (cancel_beat),
        .locked        (locked),
        .frame_error   (frame_error_pulse),
        .noise_error   (noise_error_pulse)
    );

    // lanes
    logic [LANES-1:0]    out_valid;
    logic [LANES-1:0]    out_tuser;
    logic [LANES*2-1:0]  out_group;
    logic [LANES*24-1:0] out_y;
    logic [LANES-1:0]    job_next;
    logic [LANES-1:0]    job_valid;
    logic [LANES-1:0]    job_rephase;
    logic [LANES-1:0]    job_tag;
    logic [LANES*9-1:0]  job_addr;
    logic [LANES*32-1:0] job_sum_re;
    logic [LANES*32-1:0] job_sum_im;
    logic [LANES-1:0]    trk_men;
    logic [LANES-1:0]    trk_wen;
    logic [LANES-1:0]    trk_ren;
    logic [LANES*9-1:0]  trk_addr;
    logic [LANES*32-1:0] trk_din;
    logic [LANES*32-1:0] trk_dout;
    logic [LANES-1:0]    app_we;
    logic [LANES*9-1:0]  app_addr;
    logic [LANES*32-1:0] app_din;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        ceq_lane u_lane (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_mode   (test_mode),
            .scan_en     (scan_en),
            .bist_active (bist_active),
            .in_valid    (lane_valid[k]),
            .in_tuser    (lane_tuser[k]),
            .in_addr     (lane_addr[9*k +: 9]),
            .in_x        (lane_x[16*k +: 16]),
            .in_first    (lane_first[k]),
            .in_last     (lane_last[k]),
            .in_armed    (lane_armed[k]),
            .in_rephase  (lane_rephase[k]),
            .in_tag      (lane_tag[k]),
            .in_sr       (lane_sr[k]),
            .in_si       (lane_si[k]),
            .in_cancel   (cancel_beat),
            .out_valid   (out_valid[k]),
            .out_tuser   (out_tuser[k]),
            .out_group   (out_group[2*k +: 2]),
            .out_y       (out_y[24*k +: 24]),
            .job_next    (job_next[k]),
            .job_valid   (job_valid[k]),
            .job_rephase (job_rephase[k]),
            .job_tag     (job_tag[k]),
            .job_addr    (job_addr[9*k +: 9]),
            .job_sum_re  (job_sum_re[32*k +: 32]),
            .job_sum_im  (job_sum_im[32*k +: 32]),
            .trk_men     (trk_men[k]),
            .trk_wen     (trk_wen[k]),
            .trk_ren     (trk_ren[k]),
            .trk_addr    (trk_addr[9*k +: 9]),
            .trk_din     (trk_din[32*k +: 32]),
            .trk_dout    (trk_dout[32*k +: 32]),
            .app_we      (app_we[k]),
            .app_addr    (app_addr[9*k +: 9]),
            .app_din     (app_din[32*k +: 32]),
            .bist_en     (bist_en),
            .bist_s_men  (bist_s_men),
            .bist_a_men  (bist_a_men),
            .bist_a_wen  (bist_a_wen),
            .bist_a_ren  (bist_a_ren),
            .bist_a_addr (bist_a_addr),
            .bist_a_din  (bist_a_din),
            .bist_b_men  (bist_b_men),
            .bist_b_wen  (bist_b_wen),
            .bist_b_ren  (bist_b_ren),
            .bist_b_addr (bist_b_addr),
            .bist_b_din  (bist_b_din),
            .bist_s_cmp  (bist_s_cmp),
            .bist_a_cmp  (bist_a_cmp),
            .bist_b_cmp  (bist_b_cmp),
            .bist_a_exp  (bist_a_exp),
            .bist_b_exp  (bist_b_exp),
            .bist_clear  (bist_clear),
            .fail        (bist_fail_in[4*k +: 4])
        );
    end

    if (LANES < 4) begin : g_fail_tie
        assign bist_fail_in[15:4*LANES] = '0;
    end

    // coefficient engine
    logic queue_overflow_pulse;

    ceq_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .start_init     (bist_exit),
        .cfg_valid      (cfg_valid),
        .init_busy      (init_busy),
        .bist_active    (bist_active),
        .cfg_load       (cfg_load),
        .cfg_tag        (cfg_tag),
        .cfg_mu         (applied_mu),
        .cfg_m          (applied_m),
        .cfg_hold       (applied_hold),
        .cfg_delay      (applied_delay),
        .job_next       (job_next),
        .job_valid      (job_valid),
        .job_rephase    (job_rephase),
        .job_tag        (job_tag),
        .job_addr       (job_addr),
        .job_sum_re     (job_sum_re),
        .job_sum_im     (job_sum_im),
        .queue_overflow (queue_overflow_pulse),
        .trk_men        (trk_men),
        .trk_wen        (trk_wen),
        .trk_ren        (trk_ren),
        .trk_addr       (trk_addr),
        .trk_din        (trk_din),
        .trk_dout       (trk_dout),
        .app_we         (app_we),
        .app_addr       (app_addr),
        .app_din        (app_din)
    );

    // east edge output register, loaded only with a beat
    logic        beat_out;
    logic        beat_tuser;
    logic [95:0] beat_data;
    logic        output_enable;
    logic        output_clk;

    if (LANES == 4) begin : g_output_direct
        assign beat_out = out_valid[0];
        assign beat_tuser = out_tuser[0];
        assign beat_data = out_y;
    end else begin : g_output_regroup
        // three-sample groups 0 to 3 of a channel become four-sample beats.
        // a beat ends in lane 0 of group 1, lane 1 of group 2 or lane 2 of group 3.
        // its earlier samples come from lanes of the same group or from each lane's last sample.
        logic [71:0]      held;
        logic             held_tuser_q;
        logic [LANES-1:0] beat_end;

        for (genvar k = 0; k < LANES; k++) begin : g_hold
            logic [23:0] held_q;

            always_ff @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    held_q <= '0;
                end else if (out_valid[k]) begin
                    held_q <= out_y[24*k +: 24];
                end
            end

            assign held[24*k +: 24] = held_q;
            assign beat_end[k] = out_valid[k] && (out_group[2*k +: 2] == 2'(k + 1));
        end

        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                held_tuser_q <= 1'b0;
            end else if (out_valid[0]) begin
                held_tuser_q <= out_tuser[0];
            end
        end

        assign beat_out = |beat_end;
        assign beat_tuser = beat_end[0] && held_tuser_q;

        always_comb begin
            if (beat_end[0]) begin
                beat_data = {out_y[23:0], held};
            end else if (beat_end[1]) begin
                beat_data = {out_y[47:0], held[71:24]};
            end else begin
                beat_data = {out_y, held[71:48]};
            end
        end
    end

    assign output_enable = beat_out && !bist_active;

    ceq_clock_gate u_output_clock_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (test_mode),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            m_axis_eq_tdata <= '0;
            m_axis_eq_tuser <= 1'b0;
        end else begin
            m_axis_eq_tdata <= beat_data;
            m_axis_eq_tuser <= beat_tuser;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            m_axis_eq_tvalid <= 1'b0;
        end else begin
            m_axis_eq_tvalid <= output_enable;
        end
    end

    // sticky status, a new event wins over a clear
    logic frame_error_sticky;
    logic noise_error_sticky;
    logic queue_overflow_sticky;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_error_sticky <= 1'b0;
            noise_error_sticky <= 1'b0;
            queue_overflow_sticky <= 1'b0;
        end else begin
            frame_error_sticky <= frame_error_pulse || (frame_error_sticky && !clear_pulse);
            noise_error_sticky <= noise_error_pulse || (noise_error_sticky && !clear_pulse);
            queue_overflow_sticky <= queue_overflow_pulse || (queue_overflow_sticky && !clear_pulse);
        end
    end

    // status is launched from registers into the ring clock synchronizers
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_core <= '0;
        end else begin
            status_core <= {locked, bist_mode_sync, queue_overflow_sticky, noise_error_sticky, frame_error_sticky, init_busy};
        end
    end

    // scan_in is read once layout has stitched the chains
    logic unused_signals;

    assign unused_signals = ^{scan_in, cfg_new, out_valid, out_tuser, out_group};

endmodule
