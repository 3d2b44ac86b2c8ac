s/^  assign w_read     = wid_count != 3'd0 & ~w_read_q & ~w_valid_q & ~bist_active;$/  logic [1:0] w_gap_q;\
\
  always_ff @(posedge clk)\
    w_gap_q <= (axi_wvalid \& axi_wready) ? 2'd2 : ((w_gap_q != 2'd0) ? w_gap_q - 2'd1 : 2'd0);\
\
  assign w_read     = wid_count != 3'd0 \& ~w_read_q \& ~w_valid_q \& (w_gap_q == 2'd0) \& ~bist_active;/
