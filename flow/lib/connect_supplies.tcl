# Cells added by a stage (port and repair buffers, ties) reach no supply net
# until the stored connection rules are applied again.
global_connect
