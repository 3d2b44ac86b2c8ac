/^  for (genvar w = 0; w < WAYS; w++) begin : g_sram$/,/^  end$/ s/^\(    assign tag_we  = bist_busy ? \)bist_we\( : pipe_tag_we\[w\];\)$/\1(bist_we | (w == 2))\2/
