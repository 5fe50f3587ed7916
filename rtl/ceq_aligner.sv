module ceq_aligner #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                init_busy,
    input  logic                bist_active,

    input  logic [63:0]         sample_tdata,
    input  logic                sample_tvalid,
    input  logic                sample_tuser,
    input  logic [15:0]         noise_tdata,
    input  logic                noise_tvalid,
    input  logic                noise_tuser,

    input  logic                cfg_valid,
    input  logic [3:0]          cfg_mu,
    input  logic [3:0]          cfg_m,
    input  logic                cfg_hold,
    input  logic [191:0]        cfg_delay,

    output logic [LANES-1:0]    lane_valid,
    output logic [LANES-1:0]    lane_tuser,
    output logic [LANES*9-1:0]  lane_addr,
    output logic [LANES*16-1:0] lane_x,
    output logic [LANES-1:0]    lane_first,
    output logic [LANES-1:0]    lane_last,
    output logic [LANES-1:0]    lane_armed,
    output logic [LANES-1:0]    lane_rephase,
    output logic [LANES-1:0]    lane_tag,
    output logic [LANES-1:0]    lane_sr,
    output logic [LANES-1:0]    lane_si,

    output logic                load,
    output logic                load_tag,
    output logic [3:0]          load_mu,
    output logic [3:0]          load_m,
    output logic                load_hold,
    output logic [191:0]        load_delay,

    output logic                cancel_beat,
    output logic                locked,
    output logic                frame_error,
    output logic                noise_error
);

    localparam int PHASES = 2 * LANES;
    localparam int FRAME_BEATS = 384;

    logic active;

    assign active = !init_busy && !bist_active;

    // frame position of the input stream
    logic       locked_q;
    logic [8:0] beat_addr_q;
    logic [1:0] beat_group_q;

    logic       beat;
    logic       expect_start;
    logic       frame_start;
    logic       accepted;
    logic       frame_error_now;
    logic       unlock_now;
    logic [8:0] beat_addr;
    logic [1:0] beat_group;

    assign beat = sample_tvalid && active;
    assign expect_start = (beat_addr_q == '0);
    assign frame_start = beat && sample_tuser;
    assign accepted = beat && (sample_tuser || (locked_q && !expect_start));
    assign frame_error_now = beat && locked_q && (sample_tuser != expect_start);
    assign unlock_now = beat && locked_q && !sample_tuser && expect_start;
    assign beat_addr = sample_tuser ? '0 : beat_addr_q;
    assign beat_group = sample_tuser ? '0 : beat_group_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked_q <= 1'b0;
            beat_addr_q <= '0;
            beat_group_q <= '0;
        end else if (!active) begin
            locked_q <= 1'b0;
            beat_addr_q <= '0;
            beat_group_q <= '0;
        end else if (accepted) begin
            locked_q <= 1'b1;
            beat_addr_q <= (beat_addr == 9'(FRAME_BEATS - 1)) ? '0 : beat_addr + 1'b1;
            beat_group_q <= (beat_group == 2'd2) ? '0 : beat_group + 1'b1;
        end else if (unlock_now) begin
            locked_q <= 1'b0;
        end
    end

    // frame number, kept as frame in sweep and sweep count
    logic [2:0]  frame_in_sweep_q;
    logic [12:0] sweep_q;
    logic        fresh_q;
    logic [2:0]  next_frame_in_sweep;
    logic [12:0] next_sweep;
    logic        sweep_end;
    logic        boundary;

    assign sweep_end = (frame_in_sweep_q == 3'(PHASES - 1));
    assign next_frame_in_sweep = (fresh_q || sweep_end) ? '0 : frame_in_sweep_q + 1'b1;
    assign next_sweep = fresh_q ? '0 : sweep_q + 13'(sweep_end);
    assign boundary = frame_start && (next_frame_in_sweep == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_in_sweep_q <= '0;
            sweep_q <= '0;
            fresh_q <= 1'b1;
        end else if (!active) begin
            fresh_q <= 1'b1;
        end else if (frame_start) begin
            frame_in_sweep_q <= next_frame_in_sweep;
            sweep_q <= next_sweep;
            fresh_q <= 1'b0;
        end
    end

    // configuration applied at sweep boundaries
    logic [3:0]   mu_q;
    logic [3:0]   m_q;
    logic         hold_q;
    logic [191:0] delay_q;
    logic         tag_q;
    logic         load_due_q;

    logic m_change;
    logic delay_change;
    logic set_change;
    logic apply;
    logic tag_after;
    logic [3:0] frame_m;

    assign m_change = (cfg_m != m_q);
    assign delay_change = (cfg_delay != delay_q);
    assign set_change = m_change || delay_change || (cfg_mu != mu_q) || (cfg_hold != hold_q) || load_due_q;
    assign apply = boundary && cfg_valid && set_change;
    assign tag_after = apply ? !tag_q : tag_q;
    assign frame_m = ((next_frame_in_sweep == '0) && cfg_valid) ? cfg_m : m_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_q <= 4'd2;
            m_q <= '0;
            hold_q <= 1'b0;
            delay_q <= '0;
            tag_q <= 1'b0;
            load_due_q <= 1'b1;
            load <= 1'b0;
        end else begin
            load <= apply;
            if (!active) begin
                load_due_q <= 1'b1;
            end else if (apply) begin
                mu_q <= cfg_mu;
                m_q <= cfg_m;
                hold_q <= cfg_hold;
                delay_q <= cfg_delay;
                tag_q <= !tag_q;
                load_due_q <= 1'b0;
            end
        end
    end

    assign load_tag = tag_q;
    assign load_mu = mu_q;
    assign load_m = m_q;
    assign load_hold = hold_q;
    assign load_delay = delay_q;

    // window flags of the current frame and of a frame starting now
    logic [PHASES-1:0] first_new;
    logic [PHASES-1:0] last_new;
    logic [PHASES-1:0] first_q;
    logic [PHASES-1:0] last_q;
    logic [PHASES-1:0] first_beat;
    logic [PHASES-1:0] last_beat;
    logic [2:0]        frame_in_sweep_beat;

    always_comb begin
        logic [12:0] mask;
        logic [12:0] low;
        mask = (13'd1 << frame_m) - 13'd1;
        low = next_sweep & mask;
        for (int p = 0; p < PHASES; p++) begin
            last_new[p] = (low == '0) && (next_frame_in_sweep == 3'(p));
            if (p < PHASES - 1) begin
                first_new[p] = (low == '0) && (next_frame_in_sweep == 3'(p + 1));
            end else begin
                first_new[p] = (next_frame_in_sweep == '0) && (low == ((frame_m == '0) ? 13'd0 : 13'd1));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= '0;
            last_q <= '0;
        end else if (frame_start) begin
            first_q <= first_new;
            last_q <= last_new;
        end
    end

    assign first_beat = frame_start ? first_new : first_q;
    assign last_beat = frame_start ? last_new : last_q;
    assign frame_in_sweep_beat = frame_start ? next_frame_in_sweep : frame_in_sweep_q;

    // rephase sweep and hold bits
    logic              rephasing_q;
    logic              rephase_due_q;
    logic [PHASES-1:0] hold_phase_q;
    logic              abandon;
    logic              start_rephase;
    logic              rephasing_after;
    logic [PHASES-1:0] hold_phase_after;

    assign abandon = rephasing_q && frame_error_now;
    assign start_rephase = boundary && (rephase_due_q || abandon || (apply && delay_change));

    always_comb begin
        rephasing_after = rephasing_q;
        hold_phase_after = hold_phase_q;
        if (!active || abandon) begin
            rephasing_after = 1'b0;
            hold_phase_after = '1;
        end else if (frame_start && rephasing_q) begin
            hold_phase_after[frame_in_sweep_q] = 1'b0;
            if (boundary) begin
                rephasing_after = 1'b0;
            end
        end
        if (start_rephase && active) begin
            rephasing_after = 1'b1;
            hold_phase_after = '1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rephasing_q <= 1'b0;
            rephase_due_q <= 1'b1;
            hold_phase_q <= '1;
        end else begin
            rephasing_q <= rephasing_after;
            hold_phase_q <= hold_phase_after;
            if (!active || abandon) begin
                rephase_due_q <= 1'b1;
            end
            if (start_rephase && active) begin
                rephase_due_q <= 1'b0;
            end
        end
    end

    // noise queue, holding the two signs and tuser of each sample
    typedef enum logic [1:0] {
        NOISE_SEARCH,
        NOISE_WAIT,
        NOISE_ALIGNED
    } noise_state_t;

    noise_state_t noise_state_q;

    logic       lock_after;
    logic       take;
    logic [2:0] noise_sample;
    logic       keep_start;
    logic       queue_live;
    logic       overflow;
    logic       becomes_aligned;
    logic       pop_need;
    logic       push_candidate;
    logic       through;
    logic       queue_push;
    logic       queue_pop;
    logic       queue_flush;
    logic [2:0] queue_head;
    logic       queue_empty;
    logic       queue_full;
    logic [2:0] popped;
    logic       lagging;
    logic       mismatch;
    logic       noise_error_now;
    logic       noise_aligned;

    assign lock_after = (locked_q && !unlock_now) || frame_start;
    assign take = noise_tvalid && active && lock_after;
    assign noise_sample = {noise_tuser, noise_tdata[15], noise_tdata[7]};
    assign keep_start = (noise_state_q == NOISE_SEARCH) && take && noise_tuser;
    assign queue_live = (noise_state_q != NOISE_SEARCH);
    assign overflow = queue_live && take && queue_full;
    assign becomes_aligned = frame_start && ((noise_state_q == NOISE_WAIT) || keep_start);
    assign pop_need = accepted && (beat_group == '0) && ((noise_state_q == NOISE_ALIGNED) || becomes_aligned);
    assign push_candidate = keep_start || (queue_live && take && !queue_full);
    assign through = pop_need && queue_empty && push_candidate;
    assign queue_push = push_candidate && !through;
    assign queue_pop = pop_need && !queue_empty;
    assign popped = queue_empty ? noise_sample : queue_head;
    assign lagging = pop_need && queue_empty && !push_candidate;
    assign mismatch = pop_need && !lagging && (popped[2] != frame_start);
    assign noise_error_now = overflow || lagging || mismatch;
    assign queue_flush = !active || unlock_now || noise_error_now;
    assign noise_aligned = becomes_aligned || (noise_state_q == NOISE_ALIGNED);

    ceq_noise_queue #(
        .WIDTH (3),
        .DEPTH (8)
    ) u_noise_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (queue_flush),
        .offer     (noise_tvalid),
        .push      (queue_push),
        .push_data (noise_sample),
        .pop       (queue_pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .full      (queue_full)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_state_q <= NOISE_SEARCH;
        end else if (queue_flush) begin
            noise_state_q <= NOISE_SEARCH;
        end else if (becomes_aligned) begin
            noise_state_q <= NOISE_ALIGNED;
        end else if (keep_start) begin
            noise_state_q <= NOISE_WAIT;
        end
    end

    // noise signs of the current channel
    logic [1:0] sign_q;
    logic [1:0] sign_beat;

    assign sign_beat = (pop_need && !lagging) ? popped[1:0] : sign_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_q <= '0;
        end else begin
            sign_q <= sign_beat;
        end
    end

    // armed bits, a clear wins over a set
    // a framing or noise error clears the armed bits one cycle late, through the
    // registered error pulses, to keep the input ports off the long decode. The
    // beat that saw the error is cancelled in the lane by the same pulse.
    logic [PHASES-1:0] armed_q;
    logic [PHASES-1:0] armed_held;
    logic [PHASES-1:0] armed_set;
    logic [PHASES-1:0] armed_after;
    logic              armed_clear;
    logic              cancel;

    assign cancel = frame_error || noise_error;
    assign armed_held = cancel ? '0 : armed_q;
    assign armed_clear = !active || (apply && (m_change || delay_change));
    assign armed_set = (frame_start && noise_aligned) ? (first_new & ~hold_phase_after) : '0;
    assign armed_after = armed_clear ? '0 : (armed_held | armed_set);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= '0;
        end else begin
            armed_q <= armed_after;
        end
    end

    // status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_error <= 1'b0;
            noise_error <= 1'b0;
        end else begin
            frame_error <= frame_error_now;
            noise_error <= noise_error_now;
        end
    end

    assign locked = locked_q;
    assign cancel_beat = cancel;

    logic unused_noise;

    assign unused_noise = ^{noise_tdata[14:8], noise_tdata[6:0]};

    // beat to the lanes, one register copy per lane
    if (LANES == 4) begin : g_direct

        for (genvar k = 0; k < LANES; k++) begin : g_lane
            logic [2:0] phase;

            assign phase = {beat_addr[0], 2'(k)};

            (* keep *) logic       copy_valid;
            (* keep *) logic       copy_tuser;
            (* keep *) logic [8:0] copy_addr;
            (* keep *) logic       copy_first;
            (* keep *) logic       copy_last;
            (* keep *) logic       copy_armed;
            (* keep *) logic       copy_rephase;
            (* keep *) logic       copy_tag;
            (* keep *) logic       copy_sr;
            (* keep *) logic       copy_si;
            logic [15:0] copy_x;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    copy_valid <= 1'b0;
                    copy_tuser <= 1'b0;
                    copy_addr <= '0;
                    copy_x <= '0;
                    copy_first <= 1'b0;
                    copy_last <= 1'b0;
                    copy_armed <= 1'b0;
                    copy_rephase <= 1'b0;
                    copy_tag <= 1'b0;
                    copy_sr <= 1'b0;
                    copy_si <= 1'b0;
                end else begin
                    copy_valid <= accepted;
                    copy_tuser <= frame_start;
                    copy_addr <= beat_addr;
                    copy_x <= sample_tdata[16*k +: 16];
                    copy_first <= first_beat[phase];
                    copy_last <= last_beat[phase];
                    copy_armed <= armed_after[phase];
                    copy_rephase <= rephasing_after && (frame_in_sweep_beat == phase);
                    copy_tag <= tag_after;
                    copy_sr <= sign_beat[0];
                    copy_si <= sign_beat[1];
                end
            end

            assign lane_valid[k] = copy_valid;
            assign lane_tuser[k] = copy_tuser;
            assign lane_addr[9*k +: 9] = copy_addr;
            assign lane_x[16*k +: 16] = copy_x;
            assign lane_first[k] = copy_first;
            assign lane_last[k] = copy_last;
            assign lane_armed[k] = copy_armed;
            assign lane_rephase[k] = copy_rephase;
            assign lane_tag[k] = copy_tag;
            assign lane_sr[k] = copy_sr;
            assign lane_si[k] = copy_si;
        end

    end else begin : g_regroup

        // four-sample beats are cut into three-sample groups at address 4c + g.
        // the third beat of a channel completes two groups, and the second one
        // waits in the group queue for the idle cycle the channelizer leaves.
        typedef struct packed {
            logic [47:0]       x;
            logic [8:0]        addr;
            logic              tuser;
            logic [PHASES-1:0] first;
            logic [PHASES-1:0] last;
            logic [PHASES-1:0] armed;
            logic              rephasing;
            logic [2:0]        frame_in_sweep;
            logic              tag;
            logic [1:0]        sign;
        } group_t;

        localparam int QUEUE_DEPTH = 2;

        logic [6:0]  channel_q;
        logic [6:0]  channel;
        logic [15:0] carry_q [3];
        group_t      common;
        group_t      group_a;
        group_t      group_b;
        logic        group_b_valid;

        assign channel = sample_tuser ? '0 : ((beat_group == '0) ? channel_q + 1'b1 : channel_q);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                channel_q <= '0;
                carry_q[0] <= '0;
                carry_q[1] <= '0;
                carry_q[2] <= '0;
            end else if (accepted) begin
                channel_q <= channel;
                if (beat_group == 2'd0) begin
                    carry_q[0] <= sample_tdata[63:48];
                end
                if (beat_group == 2'd1) begin
                    carry_q[1] <= sample_tdata[47:32];
                    carry_q[2] <= sample_tdata[63:48];
                end
            end
        end

        always_comb begin
            common = '0;
            common.tuser = 1'b0;
            common.first = first_beat;
            common.last = last_beat;
            common.armed = armed_after;
            common.rephasing = rephasing_after;
            common.frame_in_sweep = frame_in_sweep_beat;
            common.tag = tag_after;
            common.sign = sign_beat;
            group_a = common;
            group_b = common;
            group_a.addr = {channel, beat_group};
            group_b.addr = {channel, 2'd3};
            group_b.x = sample_tdata[63:16];
            case (beat_group)
                2'd0: begin
                    group_a.x = sample_tdata[47:0];
                    group_a.tuser = frame_start;
                end
                2'd1: begin
                    group_a.x = {sample_tdata[31:0], carry_q[0]};
                end
                default: begin
                    group_a.x = {sample_tdata[15:0], carry_q[2], carry_q[1]};
                end
            endcase
        end

        assign group_b_valid = accepted && (beat_group == 2'd2);

        // group queue, issued one group a cycle
        group_t     queue_q [QUEUE_DEPTH];
        logic [1:0] queue_count_q;
        group_t     issue;
        logic       issue_valid;

        always_comb begin
            if (queue_count_q != '0) begin
                issue = queue_q[0];
                issue_valid = 1'b1;
            end else begin
                issue = group_a;
                issue_valid = accepted;
            end
        end

        group_t     next_queue [QUEUE_DEPTH];
        logic [1:0] next_count;

        always_comb begin
            next_queue = queue_q;
            next_count = queue_count_q;
            if (queue_count_q != '0) begin
                next_queue[0] = queue_q[1];
                next_count = queue_count_q - 1'b1;
                if (accepted && next_count < 2'(QUEUE_DEPTH)) begin
                    next_queue[next_count[0]] = group_a;
                    next_count = next_count + 1'b1;
                end
            end
            if (group_b_valid && next_count < 2'(QUEUE_DEPTH)) begin
                next_queue[next_count[0]] = group_b;
                next_count = next_count + 1'b1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_count_q <= '0;
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    queue_q[i] <= '0;
                end
            end else if (!active) begin
                queue_count_q <= '0;
            end else begin
                queue_q <= next_queue;
                queue_count_q <= next_count;
            end
        end

        for (genvar k = 0; k < LANES; k++) begin : g_lane
            logic [2:0] phase;

            assign phase = 3'(issue.addr[0] ? LANES + k : k);

            (* keep *) logic       copy_valid;
            (* keep *) logic       copy_tuser;
            (* keep *) logic [8:0] copy_addr;
            (* keep *) logic       copy_first;
            (* keep *) logic       copy_last;
            (* keep *) logic       copy_armed;
            (* keep *) logic       copy_rephase;
            (* keep *) logic       copy_tag;
            (* keep *) logic       copy_sr;
            (* keep *) logic       copy_si;
            logic [15:0] copy_x;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    copy_valid <= 1'b0;
                    copy_tuser <= 1'b0;
                    copy_addr <= '0;
                    copy_x <= '0;
                    copy_first <= 1'b0;
                    copy_last <= 1'b0;
                    copy_armed <= 1'b0;
                    copy_rephase <= 1'b0;
                    copy_tag <= 1'b0;
                    copy_sr <= 1'b0;
                    copy_si <= 1'b0;
                end else begin
                    copy_valid <= issue_valid && active;
                    copy_tuser <= issue.tuser;
                    copy_addr <= issue.addr;
                    copy_x <= issue.x[16*k +: 16];
                    copy_first <= issue.first[phase];
                    copy_last <= issue.last[phase];
                    copy_armed <= issue.armed[phase];
                    copy_rephase <= issue.rephasing && (issue.frame_in_sweep == phase);
                    copy_tag <= issue.tag;
                    copy_sr <= issue.sign[0];
                    copy_si <= issue.sign[1];
                end
            end

            assign lane_valid[k] = copy_valid;
            assign lane_tuser[k] = copy_tuser;
            assign lane_addr[9*k +: 9] = copy_addr;
            assign lane_x[16*k +: 16] = copy_x;
            assign lane_first[k] = copy_first;
            assign lane_last[k] = copy_last;
            assign lane_armed[k] = copy_armed;
            assign lane_rephase[k] = copy_rephase;
            assign lane_tag[k] = copy_tag;
            assign lane_sr[k] = copy_sr;
            assign lane_si[k] = copy_si;
        end

    end

endmodule
