module ceq_noise_queue #(
    parameter int WIDTH = 3,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,
    input  logic             offer,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic             full
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        entry [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;

    // an offered sample is written to the free slot at once and kept only if push
    // moves the pointer, so the late push decision does not reach the entries.
    assign head = entry[read_pointer];
    assign empty = (count == 0);
    assign full = (count == (POINTER_BITS + 1)'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry[i] <= '0;
            end
        end else if (offer && !full) begin
            entry[write_pointer] <= push_data;
        end
    end

    // push, pop and flush arrive late from the ports, so they only select
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS:0]   count_up;
    logic [POINTER_BITS:0]   count_down;

    assign read_pointer_next = read_pointer + 1'b1;
    assign write_pointer_next = write_pointer + 1'b1;
    assign count_up = count + 1'b1;
    assign count_down = count - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else if (flush) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer_next;
            end
            if (pop) begin
                read_pointer <= read_pointer_next;
            end
            if (push && !pop) begin
                count <= count_up;
            end else if (pop && !push) begin
                count <= count_down;
            end
        end
    end

endmodule
