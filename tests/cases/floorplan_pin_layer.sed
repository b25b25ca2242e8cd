/^    - rwd_valid + NET rwd_valid /,/;/s/+ LAYER M4 /+ LAYER M8 /
