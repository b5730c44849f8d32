# Supplies of the cells that the last step added
global_connect
