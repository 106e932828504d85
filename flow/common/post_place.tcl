# SUPPLIES OF NEW CELLS
# The buffers that placement and repair insert come after the grid's global
# connection and would otherwise reach routing with their supply pins open.
global_connect
