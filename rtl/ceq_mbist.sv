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
    output logic        bist_s_cmp,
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

    // march elements: port-B writes and port-A reads up to element 5, port-A writes and port-B reads in 6 and 7,
    // port-A reads beside port-B writes in 8, port-A reads in 9
    localparam logic [3:0] LAST_ELEMENT = 4'd9;
    localparam logic [8:0] LAST_ADDRESS = 9'd511;
    // the last compare sets its collar flag 3 cycles after the read, and the other 4 leave the lanes room to
    // register the flags on their way here
    localparam logic [2:0] DRAIN_CYCLES = 3'd7;

    state_t      state;
    logic [2:0]  count;
    logic        start_last;
    logic        start;
    logic        stop;

    logic [3:0]  element;
    logic [8:0]  address;
    logic        second;
    logic        two_ops;
    logic        descending;
    logic        reverse;
    logic        concurrent;
    logic        march_c;
    logic        a_value;
    logic        b_value;
    logic        op_read;
    logic        op_write;
    logic        element_end;
    logic        march_end;

    logic        a_data;
    logic        b_data;
    logic [8:0]  a_address;
    logic [8:0]  b_address;
    logic        s_compare;
    logic        a_compare;
    logic        b_compare;
    logic        a_expect;
    logic        b_expect;
    logic        a_expect_bit;
    logic        b_expect_bit;

    // start and stop
    // A start needs bist_start seen low while bist_mode is high, to ignore a level raised before the mode or
    // during a test. The edge that enters the mode already counts, so a start sampled low there and high at any
    // edge of the entry is taken in READY.
    assign start = (state == READY) && bist_start && !start_last;
    assign stop = !bist_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_last <= 1'b1;
        end else if ((state == IDLE && !bist_mode) || state == LEAVE) begin
            start_last <= 1'b1;
        end else if (state == IDLE || state == ENTER) begin
            start_last <= start_last && bist_start;
        end else begin
            start_last <= bist_start;
        end
    end

    // element decode
    assign two_ops = (element != 4'd0) && (element != 4'd5) && (element < 4'd8);
    assign descending = (element == 4'd3) || (element == 4'd4);
    assign reverse = (element == 4'd6) || (element == 4'd7);
    assign concurrent = (element == 4'd8);
    assign march_c = (element < 4'd6);
    assign op_read = two_ops ? (second == reverse) : (element != 4'd0);
    assign op_write = two_ops ? (second != reverse) : (element == 4'd0) || concurrent;
    assign element_end = (descending ? (address == 9'd0) : (address == LAST_ADDRESS)) && (second || !two_ops);
    assign march_end = element_end && (element == LAST_ELEMENT);

    // test data
    // During a read each port's data is the complement of the word it expects, so that a test write enable stuck
    // at 1 writes a wrong word. Element 8 reads the lower half as 0 and the upper half as 1.
    assign a_value = concurrent ? !address[8]
                     : (element == 4'd1) || (element == 4'd3) || (element == 4'd5) || (element == 4'd6);
    assign b_value = element[0] || concurrent;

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
            element <= 4'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (state != RUN) begin
            element <= 4'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (two_ops && !second) begin
            second <= 1'b1;
        end else begin
            second <= 1'b0;
            if (element_end) begin
                element <= element + 4'd1;
                address <= (element == 4'd2 || element == 4'd3) ? LAST_ADDRESS : 9'd0;
            end else if (descending) begin
                address <= address - 9'd1;
            end else begin
                address <= address + 9'd1;
            end
        end
    end

    // macro commands
    // Port A's write enable also drives the single-port macros, which write in the cycles of port B's writes. In
    // element 8 port B writes the word 256 above or below the one that port A reads.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_s_men <= 1'b0;
            bist_a_men <= 1'b0;
            bist_a_wen <= 1'b0;
            bist_a_ren <= 1'b0;
            bist_b_men <= 1'b0;
            bist_b_wen <= 1'b0;
            bist_b_ren <= 1'b0;
            a_address <= 9'd0;
            b_address <= 9'd0;
            a_data <= 1'b0;
            b_data <= 1'b0;
        end else begin
            bist_s_men <= (state == RUN) && !stop && march_c;
            bist_a_men <= (state == RUN) && !stop && (reverse ? op_write : op_read);
            bist_a_wen <= (state == RUN) && !stop && op_write && !concurrent;
            bist_a_ren <= (state == RUN) && !stop && op_read && !reverse;
            bist_b_men <= (state == RUN) && !stop && (reverse ? op_read : op_write);
            bist_b_wen <= (state == RUN) && !stop && op_write && !reverse;
            bist_b_ren <= (state == RUN) && !stop && op_read && reverse;
            a_address <= address;
            b_address <= {address[8] ^ concurrent, address[7:0]};
            a_data <= a_value;
            b_data <= b_value;
        end
    end

    assign bist_a_addr = a_address;
    assign bist_b_addr = b_address;
    assign bist_a_din = {32{a_data}};

    // port B's test data is held low in scan shift, as its pins draw power on every toggle
    assign bist_b_din = {32{b_data && !scan_en}};

    // expected data, two cycles behind the read as at the wrapper's dout
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_compare <= 1'b0;
            a_compare <= 1'b0;
            b_compare <= 1'b0;
            a_expect <= 1'b0;
            b_expect <= 1'b0;
            bist_s_cmp <= 1'b0;
            bist_a_cmp <= 1'b0;
            bist_b_cmp <= 1'b0;
            a_expect_bit <= 1'b0;
            b_expect_bit <= 1'b0;
        end else begin
            s_compare <= bist_s_men && bist_a_ren;
            a_compare <= bist_a_ren;
            b_compare <= bist_b_ren;
            a_expect <= bist_a_ren && !a_data;
            b_expect <= bist_b_ren && !b_data;
            bist_s_cmp <= s_compare;
            bist_a_cmp <= a_compare;
            bist_b_cmp <= b_compare;
            a_expect_bit <= a_expect;
            b_expect_bit <= b_expect;
        end
    end

    assign bist_a_exp = {32{a_expect_bit}};
    assign bist_b_exp = {32{b_expect_bit}};

endmodule
