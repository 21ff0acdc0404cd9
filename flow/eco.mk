# Rounds of the repair after routing (flow/flow.mk). Each round extracts its
# input, repairs, routes the touched nets again and extracts the result.
ECO_ROUNDS = 3
