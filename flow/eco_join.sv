// Next state of core_fault with the time-out

module eco_join (
  input  logic        old_next,
  input  logic [19:0] pass_cycles,
  output logic        next
);

  logic timed_out;

  timeout_term u_term (
    .pass_cycles(pass_cycles),
    .pass_timed_out(timed_out)
  );

  assign next = old_next | timed_out;

endmodule
