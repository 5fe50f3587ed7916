config gusty_ceq_lanes3;
  design gusty_ceq_tb;
  instance gusty_ceq_tb.dut use #(.LANES(3));
endconfig
