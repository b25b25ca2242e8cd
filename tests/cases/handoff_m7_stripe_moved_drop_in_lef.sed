# expect ^drop-in OBS M7 RECT 104\.944 0 110\.064 139\.32 of metal moved by 0\.064 0 um to M7 RECT 105\.008 0 110\.128 139\.32$
# The metal revision's LEF with the M7 obstruction between reserved stripes 13 and 14 one M7 track (0.064 um) further east
/^    LAYER M7 ;$/,/^    LAYER /s/^\( *RECT  \)104\.944 0 110\.064 139\.32 ;$/\1105.008 0 110.128 139.32 ;/
