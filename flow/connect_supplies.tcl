# ============================================================================
# connect_supplies.tcl    Supply pins of the cells a stage added
# ============================================================================

# Buffers from the resizer and the placer get no supply connection until
# global_connect runs again, and the stock flow runs it only at the end.
global_connect
