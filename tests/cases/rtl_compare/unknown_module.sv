module ceq_lane_pair (
    input  logic clk,
    input  logic rst_n
);

    ceq_lane_retimed u_lane (
        .clk   (clk),
        .rst_n (rst_n)
    );

endmodule
