# ECO 1: THE MONITOR'S CORRIDOR
# Read by the ECO's scripts and by the corridor check. Lengths in um; tracks by their centre lines. The M6
# tracks run from the keep-out's west side to the block's east edge (the edge is taken from the layout),
# between the M6 supply straps ending at 104.721 and starting at 109.449; the M7 tracks run over the
# keep-out's full height, west of the M7 straps at 154.000. Chosen from both released tops (runs/eco1.rst,
# corridor choice).
keepout 145.569 85.429 170.569 110.429
m6_tracks 105.296 106.256
m7_tracks 152.400 153.360
tracks_min 16
