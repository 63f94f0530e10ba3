module trig_lane (clk, scan_en, smp_valid, vio_valid);
  input clk;
  input scan_en;
  input smp_valid;
  output vio_valid;

  wire vio_valid_n;

  DFFHQNx1_ASAP7_75t_R vio_valid_reg (.CLK(clk), .D(smp_valid), .QN(vio_valid_n));
  INVx1_ASAP7_75t_R vio_valid_out (.A(vio_valid_n), .Y(vio_valid));
endmodule
