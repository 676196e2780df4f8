# Cells added by repair and buffering join the supply nets here.
global_connect
