# Buffers from placement repair and scan stitching are born without supply
# connections; the rules stored by the grid step join them to VDD and VSS.
global_connect
