module chest_lane_covariance_taps3_tb;

  chest_lane_covariance_tb #(
    .TAPS (3)
  ) u_bench ();

endmodule
