# SUPPLIES OF NEW CELLS
# Buffers that repair adds during placement have no supply connection until a later stage runs
# global_connect, so the placed database would carry floating supply pins.
global_connect
