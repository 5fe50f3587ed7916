module ceq_config_cdc (
    input  logic           ring_clk,
    input  logic           ring_rst_n,
    input  logic           test_mode,
    input  logic [3:0]     loop_mu,
    input  logic [3:0]     loop_m,
    input  logic           loop_hold,
    input  logic [191:0]   delay,
    input  logic           clear_request,
    output logic           clear_taken,
    output logic [5:0]     status_ring,
    input  logic           clk,
    input  logic           rst_n,
    output logic           cfg_valid,
    output logic           cfg_new,
    output logic [3:0]     cfg_mu,
    output logic [3:0]     cfg_m,
    output logic           cfg_hold,
    output logic [191:0]   cfg_delay,
    output logic           clear_pulse,
    input  logic [5:0]     status_core
);

    logic           request;
    logic           request_seen;
    logic           acknowledge;
    logic           acknowledge_seen;
    logic           acknowledge_settled;
    logic           load;
    logic           capture;
    logic [1:0]     settle_count;
    logic           settled;

    logic [3:0]     transfer_mu;
    logic [3:0]     transfer_m;
    logic           transfer_hold;
    logic [191:0]   transfer_delay;
    logic           transfer_clear;

    // ring side
    ceq_sync u_sync_request (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign load = request_seen && !acknowledge;
    assign clear_taken = load;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen;
        end
    end

    // transfer register
    // keep it out of the ring reset, because a reset during a copy must leave the core the old set whole
    logic transfer_clk;

    ceq_clock_gate u_gate_transfer (
        .clk         (ring_clk),
        .enable      (load),
        .test_enable (test_mode),
        .gclk        (transfer_clk)
    );

    always_ff @(posedge transfer_clk) begin
        transfer_mu <= loop_mu;
        transfer_m <= loop_m;
        transfer_hold <= loop_hold;
        transfer_delay <= delay;
        transfer_clear <= clear_request;
    end

    // core side
    ceq_sync u_sync_acknowledge (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // take the copy one cycle later than the synchronizer allows, three clk periods after the first stage sees
    // the acknowledge (25 ns at 8.333 ns, 22.5 ns at 7.5 ns), because paths between the clocks are bounded only
    // to 20 ns
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_settled <= 1'b0;
            settle_count <= 2'd0;
        end else begin
            acknowledge_settled <= acknowledge_seen;
            if (!settled) begin
                settle_count <= settle_count + 2'd1;
            end
        end
    end

    // after a core reset, hold the request until the acknowledge has passed all three stages. A request raised
    // against a stale acknowledge could take a copy that the ring side is about to reload.
    assign settled = (settle_count == 2'd3);

    assign capture = request && acknowledge_settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (capture) begin
            request <= 1'b0;
        end else if (settled && !acknowledge_settled) begin
            request <= 1'b1;
        end
    end

    // configuration copy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_new <= 1'b0;
            clear_pulse <= 1'b0;
        end else begin
            cfg_new <= capture;
            clear_pulse <= capture && cfg_valid && transfer_clear;
        end
    end

    // clocked on a capture, and while the reset is asserted so that a simulation starting in reset applies it
    logic cfg_clk;

    ceq_clock_gate u_gate_cfg (
        .clk         (clk),
        .enable      (capture || !rst_n),
        .test_enable (test_mode),
        .gclk        (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_mu <= 4'd2;
            cfg_m <= 4'd0;
            cfg_hold <= 1'b0;
            cfg_delay <= '0;
        end else begin
            cfg_valid <= 1'b1;
            cfg_mu <= transfer_mu;
            cfg_m <= transfer_m;
            cfg_hold <= transfer_hold;
            cfg_delay <= transfer_delay;
        end
    end

    // status to the ring
    ceq_sync #(
        .WIDTH (6)
    ) u_sync_status (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_core),
        .q     (status_ring)
    );

endmodule
