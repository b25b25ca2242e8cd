/^    - rwd_valid + NET rwd_valid /,/;/s/+ PLACED ( [0-9]* /+ PLACED ( 34 /
