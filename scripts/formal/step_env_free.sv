// No assumption: every input is free in every cycle.
module proof_env ();

endmodule
