module chest_solver_taps5_tb;

  chest_solver_tb #(
    .TAPS (5)
  ) u_bench ();

endmodule
