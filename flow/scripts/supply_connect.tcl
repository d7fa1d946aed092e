# Supply connection of new cells

# Connect the supplies of the port buffers that placement has just added
global_connect
