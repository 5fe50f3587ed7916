module ceq_ring_node #(
    parameter int LANES = 4
) (
    input  logic                ring_clk,
    input  logic                ring_rst_n,
    input  logic                test_mode,
    input  logic [7:0]          ring_in_data,
    input  logic                ring_in_valid,
    output logic [7:0]          ring_out_data,
    output logic                ring_out_valid,
    output logic [3:0]          loop_mu,
    output logic [3:0]          loop_m,
    output logic                loop_hold,
    output logic [12*16-1:0]    delay,
    output logic                clear_request,
    input  logic                clear_taken,
    input  logic [5:0]          status
);

    localparam logic [1:0] OP_WRITE = 2'b01;
    localparam logic [1:0] OP_READ = 2'b10;
    localparam logic [7:0] RESPONSE = 8'hC0;
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_LOOP = 8'h01;
    localparam logic [7:0] ADDR_COMMAND = 8'h02;
    localparam logic [7:0] ADDR_STATUS = 8'h03;
    localparam logic [7:0] ADDR_DELAY = 8'h10;
    localparam logic [15:0] ID_VALUE = {8'hCE, 4'h2, 4'(LANES)};
    localparam logic [3:0] M_LIMIT = 4'd13;

    logic        valid_last;
    logic        resync;
    logic        drop;
    logic        take;
    logic [1:0]  byte_index;
    logic        local_read;
    logic        local_write;
    logic [7:0]  address;
    logic [7:0]  data_high;
    logic [7:0]  read_low;
    logic [15:0] read_value;
    logic [15:0] write_value;
    logic        write_strobe;
    logic [11:0][15:0] delay_word;

    logic [1:0] op;
    logic [5:0] hop;
    logic       addressed;
    logic       here;

    // packet framing
    // valid_last is left out of the reset and keeps sampling the input during it. A packet already under way
    // at the release is then dropped up to the next gap instead of being read from its middle.
    always_ff @(posedge ring_clk) begin
        valid_last <= ring_in_valid;
    end

    assign drop = resync && valid_last;
    assign take = ring_in_valid && !drop;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            resync <= 1'b1;
            byte_index <= 2'd0;
        end else begin
            resync <= drop && ring_in_valid;
            if (take) begin
                byte_index <= byte_index + 2'd1;
            end else begin
                byte_index <= 2'd0;
            end
        end
    end

    // header decode
    assign op = ring_in_data[7:6];
    assign hop = ring_in_data[5:0];
    assign addressed = (op == OP_WRITE) || (op == OP_READ);
    assign here = addressed && (hop == 6'd0);

    // register read
    always_comb begin
        read_value = 16'h0000;
        if (address == ADDR_ID) begin
            read_value = ID_VALUE;
        end
        if (address == ADDR_LOOP) begin
            read_value = {7'd0, loop_hold, loop_m, loop_mu};
        end
        if (address == ADDR_STATUS) begin
            read_value = {10'd0, status};
        end
        for (int p = 0; p < 12; p++) begin
            if (address == ADDR_DELAY + 8'(p)) begin
                read_value = delay_word[p];
            end
        end
    end

    // byte handling
    // Each register is clocked only on the bytes that can load it, and while the reset is asserted. A simulation
    // that starts in reset sees no falling edge on it and applies it only on a clock edge.
    logic in_reset;
    logic take_clk;
    logic address_clk;
    logic data_clk;

    assign in_reset = !ring_rst_n;

    ceq_clock_gate u_gate_take (
        .clk         (ring_clk),
        .enable      (take || in_reset),
        .test_enable (test_mode),
        .gclk        (take_clk)
    );

    ceq_clock_gate u_gate_address (
        .clk         (ring_clk),
        .enable      ((take && (byte_index == 2'd1)) || in_reset),
        .test_enable (test_mode),
        .gclk        (address_clk)
    );

    ceq_clock_gate u_gate_data (
        .clk         (ring_clk),
        .enable      ((take && (byte_index == 2'd2)) || in_reset),
        .test_enable (test_mode),
        .gclk        (data_clk)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= take;
        end
    end

    always_ff @(posedge take_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_data <= 8'h00;
            local_read <= 1'b0;
            local_write <= 1'b0;
        end else begin
            case (byte_index)
                2'd0: begin
                    local_read <= here && (op == OP_READ);
                    local_write <= here && (op == OP_WRITE);
                    if (here) begin
                        ring_out_data <= RESPONSE;
                    end else if (addressed) begin
                        ring_out_data <= {op, hop - 6'd1};
                    end else begin
                        ring_out_data <= ring_in_data;
                    end
                end
                2'd1: begin
                    ring_out_data <= ring_in_data;
                end
                2'd2: begin
                    ring_out_data <= local_read ? read_value[15:8] : ring_in_data;
                end
                default: begin
                    ring_out_data <= local_read ? read_low : ring_in_data;
                end
            endcase
        end
    end

    always_ff @(posedge address_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            address <= 8'h00;
        end else begin
            address <= ring_in_data;
        end
    end

    always_ff @(posedge data_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_high <= 8'h00;
            read_low <= 8'h00;
        end else begin
            data_high <= ring_in_data;
            read_low <= read_value[7:0];
        end
    end

    // register write
    logic loop_clk;

    assign write_strobe = take && (byte_index == 2'd3) && local_write;
    assign write_value = {data_high, ring_in_data};

    ceq_clock_gate u_gate_loop (
        .clk         (ring_clk),
        .enable      ((write_strobe && (address == ADDR_LOOP)) || in_reset),
        .test_enable (test_mode),
        .gclk        (loop_clk)
    );

    always_ff @(posedge loop_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            loop_mu <= 4'd2;
            loop_m <= 4'd0;
            loop_hold <= 1'b1;
        end else begin
            loop_mu <= write_value[3:0];
            loop_m <= (write_value[7:4] > M_LIMIT) ? M_LIMIT : write_value[7:4];
            loop_hold <= write_value[8];
        end
    end

    // clear request, held until the transfer register has taken it
    // A write in the cycle of a transfer load is kept for the next copy, as the load takes the old value.
    logic clear_write;

    assign clear_write = write_strobe && (address == ADDR_COMMAND) && write_value[0];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            clear_request <= 1'b0;
        end else if (clear_write) begin
            clear_request <= 1'b1;
        end else if (clear_taken) begin
            clear_request <= 1'b0;
        end
    end

    // delay registers
    for (genvar p = 0; p < 12; p++) begin : g_delay
        logic delay_clk;

        ceq_clock_gate u_gate (
            .clk         (ring_clk),
            .enable      ((write_strobe && (address == ADDR_DELAY + 8'(p))) || in_reset),
            .test_enable (test_mode),
            .gclk        (delay_clk)
        );

        always_ff @(posedge delay_clk or negedge ring_rst_n) begin
            if (!ring_rst_n) begin
                delay_word[p] <= '0;
            end else begin
                delay_word[p] <= write_value;
            end
        end
    end

    assign delay = delay_word;

endmodule
