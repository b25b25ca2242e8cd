# Release 1.0's snoop port: a hit-slot reserve of 4 and the one-cycle pause of response pacing
s/^\(  HIT_RESERVE *:\) *[0-9]*;/\1 4;/
s/^\(  PACE_HOLD *:\) *true;/\1 false;/
