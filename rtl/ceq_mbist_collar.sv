module ceq_mbist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_clear,
    input  logic        cmp,
    input  logic [31:0] exp,
    input  logic [31:0] dout,
    output logic        fail
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (cmp && (dout != exp)) begin
            fail <= 1'b1;
        end
    end

endmodule
