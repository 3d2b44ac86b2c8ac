s/^      wb_pending <= |busy_q;$/      wb_pending <= 1'b0;/
/^ *assert (/d
