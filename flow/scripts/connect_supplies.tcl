# Supplies of the cells added since the grid was built (port and repair buffers)
global_connect
