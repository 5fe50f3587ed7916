module ceq_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_mode,
    input  logic        bist_start,
    input  logic        scan_en,
    output logic        bist_active,
    output logic        bist_exit,
    output logic        bist_done,
    output logic        bist_fail,
    output logic        bist_en,
    output logic        bist_s_men,
    output logic        bist_a_men,
    output logic        bist_a_wen,
    output logic        bist_a_ren,
    output logic [8:0]  bist_a_addr,
    output logic [31:0] bist_a_din,
    output logic        bist_b_men,
    output logic        bist_b_wen,
    output logic        bist_b_ren,
    output logic [8:0]  bist_b_addr,
    output logic [31:0] bist_b_din,
    output logic        bist_a_cmp,
    output logic        bist_b_cmp,
    output logic [31:0] bist_a_exp,
    output logic [31:0] bist_b_exp,
    output logic        bist_clear,
    input  logic [15:0] fail_in
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        READY,
        RUN,
        DRAIN,
        LEAVE
    } state_t;

    // march elements, port-B writes and port-A reads up to element 5, port-A writes and port-B reads after
    localparam logic [2:0] LAST_ELEMENT = 3'd7;
    localparam logic [8:0] LAST_ADDRESS = 9'd511;
    // the last compare sets its collar flag 3 cycles after the read, and the other 4 leave the lanes room to
    // register the flags on their way here
    localparam logic [2:0] DRAIN_CYCLES = 3'd7;

    state_t      state;
    logic [2:0]  count;
    logic        start_last;
    logic        start;
    logic        stop;

    logic [2:0]  element;
    logic [8:0]  address;
    logic        second;
    logic        two_ops;
    logic        descending;
    logic        reverse;
    logic        write_value;
    logic        op_read;
    logic        op_write;
    logic        element_end;
    logic        march_end;

    logic        command_data;
    logic        b_data;
    logic [8:0]  command_address;
    logic        a_compare;
    logic        b_compare;
    logic        expect_data;
    logic        expect_bit;

    // start and stop
    // a start needs bist_start seen low while bist_mode is high, to ignore a level raised before the mode
    // or during a test
    assign start = (state == READY) && bist_start && !start_last;
    assign stop = !bist_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_last <= 1'b1;
        end else if (state == IDLE || state == LEAVE) begin
            start_last <= 1'b1;
        end else if (state == ENTER) begin
            start_last <= start_last && bist_start;
        end else begin
            start_last <= bist_start;
        end
    end

    // element decode
    // Element 5 only reads, and holds the data at 1, so that a port-A read expects the complement of the data and
    // a port-B read the data itself.
    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign reverse = (element == 3'd6) || (element == 3'd7);
    assign write_value = (element == 3'd1) || (element == 3'd3) || (element == 3'd5) || (element == 3'd6);
    assign op_read = two_ops ? (second == reverse) : (element == 3'd5);
    assign op_write = two_ops ? (second != reverse) : (element == 3'd0);
    assign element_end = (descending ? (address == 9'd0) : (address == LAST_ADDRESS)) && (second || !two_ops);
    assign march_end = element_end && (element == LAST_ELEMENT);

    // mode sequence
    // BIST_EN moves only with every enable low in the cycle before and after, as the macro requires. The
    // functional path gets one more idle cycle at each end because it may stop on bist_active through a register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 3'd0;
            bist_active <= 1'b0;
            bist_exit <= 1'b0;
            bist_en <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            case (state)
                IDLE: begin
                    if (bist_mode) begin
                        state <= ENTER;
                        count <= 3'd0;
                        bist_active <= 1'b1;
                    end
                end
                ENTER: begin
                    count <= count + 3'd1;
                    if (stop) begin
                        state <= LEAVE;
                        count <= 3'd0;
                    end else if (count == 3'd1) begin
                        bist_en <= 1'b1;
                    end else if (count == 3'd2) begin
                        state <= READY;
                    end
                end
                READY: begin
                    if (stop) begin
                        state <= LEAVE;
                        count <= 3'd0;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                    end else if (start) begin
                        state <= RUN;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                        bist_clear <= 1'b1;
                    end
                end
                RUN: begin
                    if (stop) begin
                        state <= LEAVE;
                        count <= 3'd0;
                    end else if (march_end) begin
                        state <= DRAIN;
                        count <= 3'd0;
                    end
                end
                DRAIN: begin
                    count <= count + 3'd1;
                    if (stop) begin
                        state <= LEAVE;
                        count <= 3'd0;
                    end else if (count == DRAIN_CYCLES) begin
                        state <= READY;
                        bist_done <= 1'b1;
                        bist_fail <= |fail_in;
                    end
                end
                default: begin
                    count <= count + 3'd1;
                    if (count == 3'd0) begin
                        bist_en <= 1'b0;
                    end else if (count == 3'd1) begin
                        bist_exit <= 1'b1;
                    end else begin
                        state <= IDLE;
                        bist_exit <= 1'b0;
                        bist_active <= 1'b0;
                    end
                end
            endcase
        end
    end

    // march position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (state != RUN) begin
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (two_ops && !second) begin
            second <= 1'b1;
        end else begin
            second <= 1'b0;
            if (element_end) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 9'd0;
            end else if (descending) begin
                address <= address - 9'd1;
            end else begin
                address <= address + 9'd1;
            end
        end
    end

    // macro commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_s_men <= 1'b0;
            bist_a_men <= 1'b0;
            bist_a_wen <= 1'b0;
            bist_a_ren <= 1'b0;
            bist_b_men <= 1'b0;
            bist_b_ren <= 1'b0;
            command_address <= 9'd0;
            command_data <= 1'b0;
        end else begin
            bist_s_men <= (state == RUN) && !stop && !reverse;
            bist_a_men <= (state == RUN) && !stop && (reverse ? op_write : op_read);
            bist_a_wen <= (state == RUN) && !stop && op_write;
            bist_a_ren <= (state == RUN) && !stop && op_read && !reverse;
            bist_b_men <= (state == RUN) && !stop && (reverse ? op_read : op_write);
            bist_b_ren <= (state == RUN) && !stop && op_read && reverse;
            command_address <= address;
            command_data <= write_value;
        end
    end

    assign bist_a_addr = command_address;
    assign bist_b_addr = command_address;
    assign bist_a_din = {32{command_data}};

    // Every test write enable pin takes the one write command, because each macro's test enable selects the port
    // that acts. Port B's test data is held low in scan shift, as its pins draw power on every toggle.
    assign b_data = command_data && !scan_en;
    assign bist_b_wen = bist_a_wen;
    assign bist_b_din = {32{b_data}};

    // expected data, two cycles behind the read as at the wrapper's dout
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_compare <= 1'b0;
            b_compare <= 1'b0;
            expect_data <= 1'b0;
            bist_a_cmp <= 1'b0;
            bist_b_cmp <= 1'b0;
            expect_bit <= 1'b0;
        end else begin
            a_compare <= bist_a_ren;
            b_compare <= bist_b_ren;
            expect_data <= command_data ^ bist_a_ren;
            bist_a_cmp <= a_compare;
            bist_b_cmp <= b_compare;
            expect_bit <= expect_data;
        end
    end

    assign bist_a_exp = {32{expect_bit}};
    assign bist_b_exp = {32{expect_bit}};

endmodule
