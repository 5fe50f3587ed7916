// One observe bank against the groups of its macro's functional pins, bound into every memory wrapper. After an
// edge with test_mode high and scan_en low the bank holds the groups sampled at that edge, and after an edge with
// test_mode low it holds its value.
module observe_check #(
  parameter int BITS = 8
) (
  input logic            clk,
  input logic            test_mode,
  input logic            scan_en,
  input logic [BITS-1:0] observe,
  input logic            a_men,
  input logic            a_wen,
  input logic            a_ren,
  input logic [8:0]      a_addr,
  input logic [31:0]     a_din,
  input logic            b_men,
  input logic            b_wen,
  input logic [8:0]      b_addr,
  input logic [31:0]     b_din
);
  logic [BITS-1:0] groups;
  logic [BITS-1:0] expected;
  logic [BITS-1:0] held;
  logic [BITS-1:0] seen_low = '0;
  logic [BITS-1:0] seen_high = '0;
  bit captured = 1'b0;
  bit stopped = 1'b0;
  int captures = 0;

  // data bytes, address with memory enable, then the enables
  if (BITS == 8) begin : g_two_port
    assign groups = {a_ren, ^{a_addr, a_men}, b_wen, ^{b_addr, b_men},
                     ^b_din[31:24], ^b_din[23:16], ^b_din[15:8], ^b_din[7:0]};
  end else begin : g_single_port
    assign groups = {a_ren, a_wen, ^{a_addr, a_men}, ^a_din[31:24], ^a_din[23:16], ^a_din[15:8], ^a_din[7:0]};
  end

  always @(posedge clk) begin
    if (captured) begin
      captures++;
      if (observe !== expected)
        gusty_ceq_tb.fail($sformatf("observe: %m holds %b after a capture edge, expected %b", observe, expected));
    end else if (stopped && observe !== held)
      gusty_ceq_tb.fail($sformatf("observe: %m went from %b to %b with test_mode low", held, observe));
    captured = test_mode === 1'b1 && scan_en === 1'b0;
    stopped = test_mode === 1'b0;
    expected = groups;
    held = observe;
    if (captured && $isunknown(groups))
      gusty_ceq_tb.fail($sformatf("observe: %m has macro pins unknown at a capture edge, groups %b", groups));
    else if (captured) begin
      seen_low |= ~groups;
      seen_high |= groups;
    end
  end

  // A group that keeps one value leaves a bank bit stuck at that value unseen, so such groups are listed. The
  // accumulators' two upper data bytes carry only sign bits in the bench's traffic, so their groups stay at 0.
  always @(posedge gusty_ceq_tb.observe_report) begin
    if ((seen_low & seen_high) == '0)
      gusty_ceq_tb.fail($sformatf("observe: %m saw no group change in %0d capture edges", captures));
    else if ((seen_low & seen_high) != '1)
      $display("observe: %m groups %b kept one value in %0d capture edges", ~(seen_low & seen_high), captures);
    gusty_ceq_tb.observe_banks++;
  end
endmodule

// lanes of the RTL, each holding four memory wrappers
module observe_lane;
  initial gusty_ceq_tb.observe_lanes++;
endmodule

bind ceq_lane observe_lane u_observe_lane ();

bind ceq_sram_tp512x32 observe_check #(.BITS(8)) u_observe_check (
  .clk       (clk),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .observe   (observe),
  .a_men     (u_macro.A_MEN),
  .a_wen     (u_macro.A_WEN),
  .a_ren     (u_macro.A_REN),
  .a_addr    (u_macro.A_ADDR),
  .a_din     (u_macro.A_DIN),
  .b_men     (u_macro.B_MEN),
  .b_wen     (u_macro.B_WEN),
  .b_addr    (u_macro.B_ADDR),
  .b_din     (u_macro.B_DIN)
);

bind ceq_sram_sp512x32 observe_check #(.BITS(7)) u_observe_check (
  .clk       (clk),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .observe   (observe),
  .a_men     (u_macro.A_MEN),
  .a_wen     (u_macro.A_WEN),
  .a_ren     (u_macro.A_REN),
  .a_addr    (u_macro.A_ADDR),
  .a_din     (u_macro.A_DIN),
  .b_men     (1'b0),
  .b_wen     (1'b0),
  .b_addr    (9'd0),
  .b_din     (32'd0)
);

// one observe bank held at 0 for the bad case
`ifdef STUCK_BANK
module observe_stuck;
  initial force `STUCK_BANK = '0;
endmodule

bind gusty_ceq observe_stuck u_observe_stuck ();
`endif
