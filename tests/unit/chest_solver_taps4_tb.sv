module chest_solver_taps4_tb;

  chest_solver_tb #(
    .TAPS (4)
  ) u_bench ();

endmodule
