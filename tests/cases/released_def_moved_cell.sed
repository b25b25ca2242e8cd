/^    - u_snoop\.ready_q\$_SDFF_PP1_ /s/PLACED ( 162486 113670 )/PLACED ( 162540 113670 )/
