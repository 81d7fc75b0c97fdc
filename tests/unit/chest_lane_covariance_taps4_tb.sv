module chest_lane_covariance_taps4_tb;

  chest_lane_covariance_tb #(
    .TAPS (4)
  ) u_bench ();

endmodule
