/^  for (genvar w = 0; w < WAYS; w++) begin : g_sram$/,/^  end$/ s/^\(    assign tag_we  = bist_busy ? \)bist_we\( : pipe_tag_we\[w\];\)$/\1(bist_we | (w == 2))\2/
/^  for (genvar w = 0; w < WAYS; w++) begin : g_sram$/,/^  end$/ s/^\(    assign tag_wd  = bist_busy ? {TAG_WORD_W{\)bist_wd\(}} : pipe_tag_wd;\)$/\1bist_wd ^ ((w == 2) \&\& !bist_we)\2/
