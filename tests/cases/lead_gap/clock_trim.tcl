# The routed tile's fclk latency (278.0 ps) raised by 14.6 ps, so that the routed top's fabric I/O
# lead reads about 38.2 ps, where the first delay buffer back to RVT (10.4 ps) passes the window.
set tile_latency(fclk) 292.6
