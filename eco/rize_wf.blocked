# The output pin of this multiplexer lies under the Metal2 wire of _04017_ in
# release 2.1, and the router moved that wire to reach it (run 030).
spare_w2_mux2_1
