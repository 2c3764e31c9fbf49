# Metal4 obstructed over a corner of the block only
/^    LAYER Metal4 ;$/{n;s/RECT .*/RECT  0 0 100 100 ;/}
