# Rounds of the repair after routing (flow/flow.mk). Each round extracts its
# input, repairs, routes the touched nets again and extracts the result.
# Three rounds left func and capture setup at -0.052 ns at 3 endpoints
# (sign-off -0.0515 ns), through buffers and single-drive gates on 0.05 to
# 0.30 pF with 0.40 to 0.94 ns of slew (runs record, three repair
# rounds and the reset release check). A round that builds a gated clock
# tree again repairs nothing else (flow/eco.tcl), so a fifth round keeps
# four rounds of repair where the first one does that.
ECO_ROUNDS = 5
