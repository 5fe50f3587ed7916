`timescale 1ns/1ps
module bist_tb;
    localparam real RING_PERIOD = 40.0;
    localparam int RESET_CYCLES = 4;
    localparam int INIT_CYCLES = 600;
    localparam int MODE_CYCLES = 20;
    localparam int START_CYCLES = 4;
    localparam int HOLD_CYCLES = 32;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic bist_mode = 1'b0;
    logic bist_start = 1'b0;
    wire [95:0] m_axis_eq_tdata;
    wire m_axis_eq_tvalid;
    wire m_axis_eq_tuser;
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    wire [7:0] scan_out;
    wire bist_done;
    wire bist_fail;

    gusty_ceq dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_sample_tdata(64'd0),
        .s_axis_sample_tvalid(1'b0),
        .s_axis_sample_tuser(1'b0),
        .s_axis_noise_tdata(16'd0),
        .s_axis_noise_tvalid(1'b0),
        .s_axis_noise_tuser(1'b0),
        .m_axis_eq_tdata(m_axis_eq_tdata),
        .m_axis_eq_tvalid(m_axis_eq_tvalid),
        .m_axis_eq_tuser(m_axis_eq_tuser),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_data(8'd0),
        .ring_in_valid(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .bist_mode(bist_mode),
        .bist_start(bist_start),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // clk at the period of the grade under test
    real clock_period = 8.333;

    initial begin
        if (!$value$plusargs("period_ns=%f", clock_period))
            clock_period = 8.333;
        forever #(clock_period / 2) clk = ~clk;
    end

    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // read data bit held low for the bad case
`ifdef STUCK_NET
    initial force `STUCK_NET = 1'b0;
`endif

    // edges counted from the one that first samples bist_start, which is edge 0
    bit started = 1'b0;
    bit counting = 1'b0;
    bit report = 1'b0;
    int edges = -1;
    int done_edge = -1;
    int fail_edge = -1;
    int drop_edge = -1;
    int unknown_edge = -1;
    int macros_reported = 0;
    int done_expected;
    int limit_cycles;
    string vcd_file;

    always @(posedge clk) if (started) begin
        edges++;
        counting <= 1'b1;
    end

    always @(negedge clk) if (counting) begin
        if ($isunknown({bist_done, bist_fail}) && unknown_edge < 0)
            unknown_edge = edges;
        if (bist_done !== 1'b1 && done_edge >= 0 && drop_edge < 0)
            drop_edge = edges;
        if (bist_done === 1'b1 && done_edge < 0)
            done_edge = edges;
        if (bist_fail !== 1'b0 && fail_edge < 0)
            fail_edge = edges;
    end

    initial begin
        int macros;
        if (!$value$plusargs("macros=%d", macros))
            $fatal(1, "no macro count given");
        if (!$value$plusargs("done_edge=%d", done_expected) || !$value$plusargs("limit_cycles=%d", limit_cycles))
            $fatal(1, "no bist_done edge or cycle bound given");

        // both resets at their minimum length, then the initialization pass
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        repeat (INIT_CYCLES) @(negedge clk);

        // test mode, then a start pulse driven at a falling edge so that the next rising edge samples it
        bist_mode = 1'b1;
        repeat (MODE_CYCLES) @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            $error("bist check: bist_done %b and bist_fail %b before the start", bist_done, bist_fail);
        bist_start = 1'b1;
        started = 1'b1;
        @(posedge clk);
        if ($value$plusargs("vcd=%s", vcd_file)) begin
            $dumpfile(vcd_file);
            $dumpvars(0, dut);
        end
        repeat (START_CYCLES) @(negedge clk);
        bist_start = 1'b0;

        while (done_edge < 0 && edges <= limit_cycles)
            @(negedge clk);
        repeat (HOLD_CYCLES) @(negedge clk);
        started = 1'b0;
        counting = 1'b0;
        report = 1'b1;
        #1;

        // results
        if (macros_reported != macros)
            $error("bist check: %0d macros reported, %0d expected", macros_reported, macros);
        if (unknown_edge >= 0)
            $error("bist check: bist_done or bist_fail unknown at edge %0d", unknown_edge);
        if (done_edge < 0) begin
            $error("bist check: no bist_done within %0d cycles", limit_cycles);
        end else begin
            $display("bist_done at edge %0d after the edge that sampled bist_start, %0d expected", done_edge,
                     done_expected);
            if (done_edge != done_expected)
                $error("bist check: bist_done at edge %0d, %0d expected", done_edge, done_expected);
            if (drop_edge >= 0)
                $error("bist check: bist_done fell at edge %0d", drop_edge);
        end
        if (fail_edge >= 0)
            $error("bist check: bist_fail high at edge %0d", fail_edge);
        else
            $display("bist_fail low throughout");
        $display("bist check done");
        $finish;
    end
endmodule

// test accesses at the test port pins of one macro, bound into every macro below
module bist_macro_probe #(
    parameter int PORTS = 1
) (
    input logic       a_clk,
    input logic       a_enable,
    input logic       a_select,
    input logic       a_write,
    input logic       a_read,
    input logic [8:0] a_address,
    input logic       b_clk,
    input logic       b_enable,
    input logic       b_select,
    input logic       b_write,
    input logic       b_read,
    input logic [8:0] b_address
);
    localparam int WORDS = 512;

    int a_writes [WORDS] = '{default: 0};
    int a_reads [WORDS] = '{default: 0};
    int b_writes [WORDS] = '{default: 0};
    int b_reads [WORDS] = '{default: 0};
    int unknown = 0;
    int disabled = 0;

    // expected accesses at every address, as port A writes and reads, then port B writes and reads
    int expected [4];
    initial begin
        string accesses;
        if (!$value$plusargs($sformatf("accesses_%0dp=%%s", PORTS), accesses)
                || $sscanf(accesses, "%d,%d,%d,%d", expected[0], expected[1], expected[2], expected[3]) != 4)
            $fatal(1, "no accesses given for %0d-port macros", PORTS);
    end

    // port A, and port B on two-port macros
    always @(posedge a_clk) if (bist_tb.counting) begin
        if ($isunknown({a_enable, a_select, a_write, a_read}) || (a_select && $isunknown(a_address)))
            unknown++;
        else if (a_select && !a_enable)
            disabled++;
        else if (a_select && a_enable) begin
            if (a_write)
                a_writes[a_address]++;
            if (a_read)
                a_reads[a_address]++;
        end
    end

    always @(posedge b_clk) if (bist_tb.counting && PORTS == 2) begin
        if ($isunknown({b_enable, b_select, b_write, b_read}) || (b_select && $isunknown(b_address)))
            unknown++;
        else if (b_select && !b_enable)
            disabled++;
        else if (b_select && b_enable) begin
            if (b_write)
                b_writes[b_address]++;
            if (b_read)
                b_reads[b_address]++;
        end
    end

    always @(posedge bist_tb.report) begin
        int write_total;
        int read_total;
        int covered;
        int off_count;
        int first_off;
        int writes;
        int reads;
        write_total = 0;
        read_total = 0;
        covered = 0;
        off_count = 0;
        first_off = -1;
        for (int address = 0; address < WORDS; address++) begin
            writes = a_writes[address] + b_writes[address];
            reads = a_reads[address] + b_reads[address];
            write_total += writes;
            read_total += reads;
            if (writes > 0 && reads > 0)
                covered++;
            if ({a_writes[address], a_reads[address], b_writes[address], b_reads[address]}
                    != {expected[0], expected[1], expected[2], expected[3]}) begin
                off_count++;
                if (first_off < 0)
                    first_off = address;
            end
        end
        $display("macro %m: %0d writes, %0d reads, %0d of %0d addresses written and read", write_total, read_total,
                 covered, WORDS);
        if (covered != WORDS)
            $error("bist check: macro %m: %0d addresses not written and read", WORDS - covered);
        if (off_count != 0)
            $error("bist check: macro %m: %0d addresses with other accesses than %0d,%0d,%0d,%0d, first %0d with %0s",
                   off_count, expected[0], expected[1], expected[2], expected[3], first_off,
                   $sformatf("%0d,%0d,%0d,%0d", a_writes[first_off], a_reads[first_off], b_writes[first_off],
                             b_reads[first_off]));
        if (unknown != 0)
            $error("bist check: macro %m: test port unknown in %0d cycles", unknown);
        if (disabled != 0)
            $error("bist check: macro %m: %0d accesses with BIST_EN low", disabled);
        bist_tb.macros_reported++;
    end
endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_macro_probe #(.PORTS(1)) probe (
    .a_clk(A_BIST_CLK),
    .a_enable(A_BIST_EN),
    .a_select(A_BIST_MEN),
    .a_write(A_BIST_WEN),
    .a_read(A_BIST_REN),
    .a_address(A_BIST_ADDR),
    .b_clk(1'b0),
    .b_enable(1'b0),
    .b_select(1'b0),
    .b_write(1'b0),
    .b_read(1'b0),
    .b_address(9'd0)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist bist_macro_probe #(.PORTS(2)) probe (
    .a_clk(A_BIST_CLK),
    .a_enable(A_BIST_EN),
    .a_select(A_BIST_MEN),
    .a_write(A_BIST_WEN),
    .a_read(A_BIST_REN),
    .a_address(A_BIST_ADDR),
    .b_clk(B_BIST_CLK),
    .b_enable(B_BIST_EN),
    .b_select(B_BIST_MEN),
    .b_write(B_BIST_WEN),
    .b_read(B_BIST_REN),
    .b_address(B_BIST_ADDR)
);
