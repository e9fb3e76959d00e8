# Buffers from repair and the cells of the scan chains join the supply nets.
global_connect
