/^    - u_regs\.rdata_q\\\[30\\\]\$_SDFFE_PP0P_ /s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 5000 110000 )/
