# The routed tile's fclk latency (278.0 ps) raised by 8 ps, so that whole delay steps stop the
# fabric I/O lead at about 26.8 ps, where a swap of the first delay buffer (12.4 ps) passes the
# window.
set tile_latency(fclk) 286.0
