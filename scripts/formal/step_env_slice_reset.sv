// The slice reset as the sequencer drives it: asserted at the start, as at power-up, and, once asserted,
// held low for at least two edges. The slice's boundary flop reset_n_q holds rst_n of the last edge, and
// reset_n_q_past the value of reset_n_q before it, so rst_n may rise only if both are low.
module proof_env (
  input  logic init,
  input  logic rst_n,
  input  logic reset_n_q,
  input  logic state_reset_n_q_past,
  output logic next_reset_n_q_past
);

  assign next_reset_n_q_past = reset_n_q;

  always @* begin
    if (init)
      assume (!rst_n);
    if (rst_n && !reset_n_q)
      assume (!state_reset_n_q_past);
  end

endmodule
