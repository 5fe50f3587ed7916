module ceq_aligner #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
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
    localparam int SAMPLE_CASES = 4;
    localparam int PORT_CASES = 16;

    typedef enum logic [1:0] {
        NOISE_SEARCH,
        NOISE_WAIT,
        NOISE_ALIGNED
    } noise_state_t;

    logic active;

    assign active = !init_busy && !bist_active;

    // registers
    logic              locked_q;
    logic [8:0]        beat_addr_q;
    logic [1:0]        beat_group_q;
    logic [2:0]        frame_in_sweep_q;
    logic [12:0]       sweep_q;
    logic              fresh_q;
    logic [3:0]        mu_q;
    logic [3:0]        m_q;
    logic              hold_q;
    logic [191:0]      delay_q;
    logic              tag_q;
    logic              load_due_q;
    logic [PHASES-1:0] first_q;
    logic [PHASES-1:0] last_q;
    logic              rephasing_q;
    logic              rephase_due_q;
    logic [PHASES-1:0] hold_phase_q;
    noise_state_t      noise_state_q;
    logic [1:0]        sign_q;
    logic [PHASES-1:0] armed_q;

    // terms taken from registers alone
    logic       expect_start;
    logic [8:0] beat_addr_step;
    logic [1:0] beat_group_step;

    assign expect_start = (beat_addr_q == '0);
    assign beat_addr_step = (beat_addr_q == 9'(FRAME_BEATS - 1)) ? '0 : beat_addr_q + 1'b1;
    assign beat_group_step = (beat_group_q == 2'd2) ? '0 : beat_group_q + 1'b1;

    logic [2:0]  next_frame_in_sweep;
    logic [12:0] next_sweep;
    logic        sweep_end;
    logic        sweep_start;

    assign sweep_end = (frame_in_sweep_q == 3'(PHASES - 1));
    assign next_frame_in_sweep = (fresh_q || sweep_end) ? '0 : frame_in_sweep_q + 1'b1;
    assign next_sweep = fresh_q ? '0 : sweep_q + 13'(sweep_end);
    assign sweep_start = (next_frame_in_sweep == '0);

    logic       m_change;
    logic       delay_change;
    logic       set_change;
    logic [3:0] frame_m;

    assign m_change = (cfg_m != m_q);
    assign delay_change = (cfg_delay != delay_q);
    assign set_change = m_change || delay_change || (cfg_mu != mu_q) || (cfg_hold != hold_q) || load_due_q;
    assign frame_m = (sweep_start && cfg_valid) ? cfg_m : m_q;

    // window flags of a frame starting now
    logic [PHASES-1:0] first_new;
    logic [PHASES-1:0] last_new;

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

    // a framing or noise error clears the armed bits one cycle late, through the
    // registered error pulses, and the lane cancels the beat that saw the error
    logic              cancel;
    logic [PHASES-1:0] armed_held;

    assign cancel = frame_error || noise_error;
    assign armed_held = cancel ? '0 : armed_q;

    logic              queue_empty;
    logic              queue_full;
    logic [2:0]        queue_head;
    logic              queue_live;

    assign queue_live = (noise_state_q != NOISE_SEARCH);

    // The port bits arrive late, so every rule below is evaluated once for each
    // value of tvalid and tuser (and of the noise tvalid and tuser), and the ports
    // only select among the results in front of the registers.
    typedef struct packed {
        logic              frame_start;
        logic              accepted;
        logic              unlock;
        logic              lock_after;
        logic              apply;
        logic              frame_error;
        logic [8:0]        addr;
        logic [1:0]        group;
        logic              locked_next;
        logic [8:0]        addr_next;
        logic [1:0]        group_next;
        logic              rephasing;
        logic              rephase_due;
        logic [PHASES-1:0] hold_phase;
        logic [PHASES-1:0] first;
        logic [PHASES-1:0] last;
        logic [2:0]        frame_in_sweep;
    } sample_step_t;

    typedef struct packed {
        noise_state_t      noise_state;
        logic              flush;
        logic              push;
        logic              pop;
        logic              sign_pop;
        logic              noise_error;
        logic [PHASES-1:0] armed;
    } port_step_t;

    sample_step_t sample_case [SAMPLE_CASES];
    port_step_t   port_case [PORT_CASES];

    for (genvar c = 0; c < SAMPLE_CASES; c++) begin : g_sample_case
        localparam bit VALID = (c % 2) == 1;
        localparam bit USER = (c / 2) == 1;

        logic beat;
        logic frame_start;
        logic accepted;
        logic frame_error_now;
        logic unlock_now;
        logic boundary;
        logic apply;
        logic abandon;
        logic start_rephase;
        logic [8:0] beat_addr;
        logic [1:0] beat_group;

        assign beat = VALID && active;
        assign frame_start = beat && USER;
        assign accepted = beat && (USER || (locked_q && !expect_start));
        assign frame_error_now = beat && locked_q && (USER != expect_start);
        assign unlock_now = beat && locked_q && !USER && expect_start;
        assign beat_addr = USER ? '0 : beat_addr_q;
        assign beat_group = USER ? '0 : beat_group_q;
        assign boundary = frame_start && sweep_start;
        assign apply = boundary && cfg_valid && set_change;
        assign abandon = rephasing_q && frame_error_now;
        assign start_rephase = boundary && (rephase_due_q || abandon || (apply && delay_change));

        sample_step_t step;

        always_comb begin
            step.frame_start = frame_start;
            step.accepted = accepted;
            step.unlock = unlock_now;
            step.lock_after = (locked_q && !unlock_now) || frame_start;
            step.apply = apply;
            step.frame_error = frame_error_now;
            step.addr = beat_addr;
            step.group = beat_group;

            // frame position
            step.locked_next = locked_q;
            step.addr_next = beat_addr_q;
            step.group_next = beat_group_q;
            if (!active) begin
                step.locked_next = 1'b0;
                step.addr_next = '0;
                step.group_next = '0;
            end else if (accepted) begin
                step.locked_next = 1'b1;
                step.addr_next = USER ? 9'd1 : beat_addr_step;
                step.group_next = USER ? 2'd1 : beat_group_step;
            end else if (unlock_now) begin
                step.locked_next = 1'b0;
            end

            // rephase sweep and hold bits
            step.rephasing = rephasing_q;
            step.hold_phase = hold_phase_q;
            step.rephase_due = rephase_due_q;
            if (!active || abandon) begin
                step.rephasing = 1'b0;
                step.hold_phase = '1;
                step.rephase_due = 1'b1;
            end else if (frame_start && rephasing_q) begin
                step.hold_phase[frame_in_sweep_q] = 1'b0;
                if (boundary) begin
                    step.rephasing = 1'b0;
                end
            end
            if (start_rephase && active) begin
                step.rephasing = 1'b1;
                step.hold_phase = '1;
                step.rephase_due = 1'b0;
            end

            // window flags and frame in sweep of this beat
            step.first = frame_start ? first_new : first_q;
            step.last = frame_start ? last_new : last_q;
            step.frame_in_sweep = frame_start ? next_frame_in_sweep : frame_in_sweep_q;
        end

        assign sample_case[c] = step;
    end

    for (genvar c = 0; c < PORT_CASES; c++) begin : g_port_case
        localparam bit NOISE_VALID = ((c / SAMPLE_CASES) % 2) == 1;
        localparam bit NOISE_USER = (c / (2 * SAMPLE_CASES)) == 1;

        localparam int SAMPLE = c % SAMPLE_CASES;

        logic take;
        logic keep_start;
        logic overflow;
        logic becomes_aligned;
        logic pop_need;
        logic push_candidate;
        logic through;
        logic popped_user;
        logic lagging;
        logic mismatch;
        logic noise_error_now;
        logic flush;
        logic noise_aligned;
        logic armed_clear;
        logic [PHASES-1:0] armed_set;

        assign take = NOISE_VALID && active && sample_case[SAMPLE].lock_after;
        assign keep_start = (noise_state_q == NOISE_SEARCH) && take && NOISE_USER;
        assign overflow = queue_live && take && queue_full;
        assign becomes_aligned = sample_case[SAMPLE].frame_start && ((noise_state_q == NOISE_WAIT) || keep_start);
        assign pop_need = sample_case[SAMPLE].accepted && (sample_case[SAMPLE].group == '0) && ((noise_state_q == NOISE_ALIGNED) || becomes_aligned);
        assign push_candidate = keep_start || (queue_live && take && !queue_full);
        assign through = pop_need && queue_empty && push_candidate;
        assign popped_user = queue_empty ? NOISE_USER : queue_head[2];
        assign lagging = pop_need && queue_empty && !push_candidate;
        assign mismatch = pop_need && !lagging && (popped_user != sample_case[SAMPLE].frame_start);
        assign noise_error_now = overflow || lagging || mismatch;
        assign flush = !active || sample_case[SAMPLE].unlock || noise_error_now;
        assign noise_aligned = becomes_aligned || (noise_state_q == NOISE_ALIGNED);

        // armed bits, a clear wins over a set
        assign armed_clear = !active || (sample_case[SAMPLE].apply && (m_change || delay_change));
        assign armed_set = (sample_case[SAMPLE].frame_start && noise_aligned) ? (first_new & ~sample_case[SAMPLE].hold_phase) : '0;

        port_step_t step;

        always_comb begin
            step.noise_state = noise_state_q;
            if (flush) begin
                step.noise_state = NOISE_SEARCH;
            end else if (becomes_aligned) begin
                step.noise_state = NOISE_ALIGNED;
            end else if (keep_start) begin
                step.noise_state = NOISE_WAIT;
            end
            step.flush = flush;
            step.push = push_candidate && !through;
            step.pop = pop_need && !queue_empty;
            step.sign_pop = pop_need && !lagging;
            step.noise_error = noise_error_now;
            step.armed = armed_clear ? '0 : (armed_held | armed_set);
        end

        assign port_case[c] = step;
    end

    // selection by the ports
    logic [1:0] sample_index;
    logic [3:0] port_index;

    assign sample_index = {sample_tuser, sample_tvalid};
    assign port_index = {noise_tuser, noise_tvalid, sample_tuser, sample_tvalid};

    logic              frame_start;
    logic              accepted;
    logic              apply;
    logic              tag_after;
    logic              rephasing_after;
    logic [PHASES-1:0] armed_after;

    assign frame_start = sample_case[sample_index].frame_start;
    assign accepted = sample_case[sample_index].accepted;
    assign apply = sample_case[sample_index].apply;
    assign tag_after = apply ? !tag_q : tag_q;
    assign rephasing_after = sample_case[sample_index].rephasing;
    assign armed_after = port_case[port_index].armed;

    // frame position of the input stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked_q <= 1'b0;
            beat_addr_q <= '0;
            beat_group_q <= '0;
        end else begin
            locked_q <= sample_case[sample_index].locked_next;
            beat_addr_q <= sample_case[sample_index].addr_next;
            beat_group_q <= sample_case[sample_index].group_next;
        end
    end

    // Registers that change only at a frame start are clocked only in a cycle that carries tvalid and tuser, and
    // while the reset is asserted, so that a simulation starting in reset applies it. The enables come straight
    // from the ports, because the full frame start and the apply decision arrive too late for a gate, and
    // frame_start and apply still select the load.
    logic frame_clk;
    logic boundary_clk;

    ceq_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      ((sample_tvalid && sample_tuser) || !rst_n),
        .test_enable (test_mode),
        .gclk        (frame_clk)
    );

    ceq_clock_gate u_gate_boundary (
        .clk         (clk),
        .enable      ((sample_tvalid && sample_tuser && sweep_start) || !rst_n),
        .test_enable (test_mode),
        .gclk        (boundary_clk)
    );

    // frame number, kept as frame in sweep and sweep count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_q <= 1'b1;
        end else if (!active) begin
            fresh_q <= 1'b1;
        end else if (frame_start) begin
            fresh_q <= 1'b0;
        end
    end

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_in_sweep_q <= '0;
            sweep_q <= '0;
        end else if (frame_start) begin
            frame_in_sweep_q <= next_frame_in_sweep;
            sweep_q <= next_sweep;
        end
    end

    // configuration applied at sweep boundaries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_due_q <= 1'b1;
            load <= 1'b0;
        end else begin
            load <= apply;
            if (!active) begin
                load_due_q <= 1'b1;
            end else if (apply) begin
                load_due_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge boundary_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_q <= 4'd2;
            m_q <= '0;
            hold_q <= 1'b0;
            delay_q <= '0;
            tag_q <= 1'b0;
        end else if (apply) begin
            mu_q <= cfg_mu;
            m_q <= cfg_m;
            hold_q <= cfg_hold;
            delay_q <= cfg_delay;
            tag_q <= !tag_q;
        end
    end

    assign load_tag = tag_q;
    assign load_mu = mu_q;
    assign load_m = m_q;
    assign load_hold = hold_q;
    assign load_delay = delay_q;

    // window flags of the current frame
    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= '0;
            last_q <= '0;
        end else if (frame_start) begin
            first_q <= first_new;
            last_q <= last_new;
        end
    end

    // rephase sweep and hold bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rephasing_q <= 1'b0;
            rephase_due_q <= 1'b1;
            hold_phase_q <= '1;
        end else begin
            rephasing_q <= rephasing_after;
            rephase_due_q <= sample_case[sample_index].rephase_due;
            hold_phase_q <= sample_case[sample_index].hold_phase;
        end
    end

    // noise queue, holding the two signs and tuser of each sample
    logic [2:0] noise_sample;

    assign noise_sample = {noise_tuser, noise_tdata[15], noise_tdata[7]};

    ceq_noise_queue #(
        .WIDTH (3),
        .DEPTH (8)
    ) u_noise_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (port_case[port_index].flush),
        .offer     (noise_tvalid),
        .push      (port_case[port_index].push),
        .push_data (noise_sample),
        .pop       (port_case[port_index].pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .full      (queue_full)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_state_q <= NOISE_SEARCH;
        end else begin
            noise_state_q <= port_case[port_index].noise_state;
        end
    end

    // noise signs of the current channel
    logic [1:0] sign_beat;

    assign sign_beat = !port_case[port_index].sign_pop ? sign_q : (queue_empty ? noise_sample[1:0] : queue_head[1:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_q <= '0;
        end else begin
            sign_q <= sign_beat;
        end
    end

    // armed bits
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
            frame_error <= sample_case[sample_index].frame_error;
            noise_error <= port_case[port_index].noise_error;
        end
    end

    assign locked = locked_q;

    logic unused_noise;

    assign unused_noise = ^{noise_tdata[14:8], noise_tdata[6:0]};

    // beat to the lanes, one register copy per lane
    if (LANES == 4) begin : g_direct

        logic [8:0] beat_addr;

        assign beat_addr = sample_case[sample_index].addr;
        assign cancel_beat = cancel;

        for (genvar k = 0; k < LANES; k++) begin : g_lane
            logic [SAMPLE_CASES-1:0] first_case;
            logic [SAMPLE_CASES-1:0] last_case;
            logic [SAMPLE_CASES-1:0] rephase_case;
            logic [PORT_CASES-1:0]   armed_case;

            // lane flags of each case, picked by the phase of that case's address
            for (genvar c = 0; c < SAMPLE_CASES; c++) begin : g_sample_case
                logic [2:0] phase;

                assign phase = {sample_case[c].addr[0], 2'(k)};
                assign first_case[c] = sample_case[c].first[phase];
                assign last_case[c] = sample_case[c].last[phase];
                assign rephase_case[c] = sample_case[c].rephasing && (sample_case[c].frame_in_sweep == phase);
            end

            for (genvar c = 0; c < PORT_CASES; c++) begin : g_port_case
                logic [2:0] phase;

                assign phase = {sample_case[c % SAMPLE_CASES].addr[0], 2'(k)};
                assign armed_case[c] = port_case[c].armed[phase];
            end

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
                    copy_first <= first_case[sample_index];
                    copy_last <= last_case[sample_index];
                    copy_armed <= armed_case[port_index];
                    copy_rephase <= rephase_case[sample_index];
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

        logic [1:0]        beat_group;
        logic [PHASES-1:0] first_beat;
        logic [PHASES-1:0] last_beat;
        logic [2:0]        frame_in_sweep_beat;

        assign beat_group = sample_case[sample_index].group;
        assign first_beat = sample_case[sample_index].first;
        assign last_beat = sample_case[sample_index].last;
        assign frame_in_sweep_beat = sample_case[sample_index].frame_in_sweep;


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
            logic [LANES-1:0]  lanes;
        } group_t;

        localparam int QUEUE_DEPTH = 2;

        logic [6:0]  channel_q;
        logic [6:0]  channel;
        logic [15:0] carry_q [3];
        logic        leftover_issued_q;
        group_t      common;
        group_t      group_a;
        group_t      group_b;
        group_t      leftover;
        logic        group_b_valid;
        logic        leftover_valid;
        group_t      queue_q [QUEUE_DEPTH];
        logic [1:0]  queue_count_q;
        group_t      issue;
        logic        issue_valid;
        logic        issue_deferred;
        logic        deferred_q;
        logic        restart;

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
            group_a.lanes = '1;
            group_b.addr = {channel, 2'd3};
            group_b.x = sample_tdata[63:16];
            group_b.lanes = '1;
            case (beat_group)
                2'd0: begin
                    group_a.x = sample_tdata[47:0];
                    group_a.tuser = frame_start;
                end
                2'd1: begin
                    group_a.x = {sample_tdata[31:0], carry_q[0]};
                    if (leftover_issued_q) begin
                        group_a.lanes = 3'b110;
                    end
                end
                default: begin
                    group_a.x = {sample_tdata[15:0], carry_q[2], carry_q[1]};
                    if (leftover_issued_q) begin
                        group_a.lanes = 3'b100;
                    end
                end
            endcase

            // samples of an unfinished channel, lanes 0 to beat_group_q - 1
            leftover = common;
            leftover.addr = {channel_q, beat_group_q};
            if (beat_group_q == 2'd1) begin
                leftover.x = {32'd0, carry_q[0]};
                leftover.lanes = 3'b001;
            end else begin
                leftover.x = {16'd0, carry_q[2], carry_q[1]};
                leftover.lanes = 3'b011;
            end
        end

        assign group_b_valid = accepted && (beat_group == 2'd2);

        // A channel cut by an early frame start leaves its last samples in carry_q, since their group never
        // completes. They are issued in the first cycle without a beat, and a later beat of the same channel then
        // issues only the lanes not yet issued.
        assign leftover_valid = !sample_tvalid && (beat_group_q != '0) && !leftover_issued_q && (queue_count_q == '0);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                leftover_issued_q <= 1'b0;
            end else if (!active || accepted) begin
                leftover_issued_q <= 1'b0;
            end else if (leftover_valid) begin
                leftover_issued_q <= 1'b1;
            end
        end

        // group queue, issued one group a cycle
        // An early frame start issues its group at once and drops the queued groups of the cut frame, so that
        // the new frame keeps its latency when no idle cycle came before it.
        assign restart = frame_start && locked_q && !expect_start;

        // a group issued after its beat's cycle, from the queue or as a partial group, takes that beat's error
        // clear at the issue and is kept from the lane's cancel, so an error in the issuing cycle acts only on
        // later beats, as with 4 lanes. a partial group's armed bits come from the issuing cycle and already
        // carry the clear.
        always_comb begin
            if ((queue_count_q != '0) && !restart) begin
                issue = queue_q[0];
                issue_valid = 1'b1;
                issue_deferred = 1'b1;
                if (cancel) begin
                    issue.armed = '0;
                end
            end else if (sample_tvalid) begin
                issue = group_a;
                issue_valid = accepted;
                issue_deferred = 1'b0;
            end else begin
                issue = leftover;
                issue_valid = leftover_valid;
                issue_deferred = leftover_valid;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                deferred_q <= 1'b0;
            end else begin
                deferred_q <= issue_deferred;
            end
        end

        assign cancel_beat = cancel && !deferred_q;

        group_t     next_queue [QUEUE_DEPTH];
        logic [1:0] next_count;

        always_comb begin
            next_queue = queue_q;
            next_count = queue_count_q;
            if (restart) begin
                next_count = '0;
            end else if (queue_count_q != '0) begin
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
                    copy_valid <= issue_valid && issue.lanes[k] && active;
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
