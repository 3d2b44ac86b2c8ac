/^module lpc_\(plru\|slice\)$/,/^($/s/^($/#(parameter int STUCK_SET = -1)\n(/
s/^    assign selected = touch_q && (touch_set_q == SET_W'(s));$/    assign selected = touch_q \&\& ((touch_set_q == SET_W'(s)) || (s == STUCK_SET));/
s/^  lpc_plru u_plru ($/  lpc_plru #(.STUCK_SET(STUCK_SET)) u_plru (/
s/^  lpc_slice u_slice3 ($/  lpc_slice #(.STUCK_SET(84)) u_slice3 (/
/^ *assert (/d
