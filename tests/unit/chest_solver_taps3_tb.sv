module chest_solver_taps3_tb;

  chest_solver_tb #(
    .TAPS (3)
  ) u_bench ();

endmodule
