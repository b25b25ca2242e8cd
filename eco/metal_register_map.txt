# golden register                       layout instance   reason
u_order.starve_count_q[3]$_SDFFE_PP0P_  spare_c16_flop    the fourth bit of the drain pacing count is new in release 1.2, and the metal-only ECO gives it the spare flop nearest the other bits
