# SUPPLY PINS
# Buffers added by the repairs since the grid was built join the supply nets here.
global_connect
