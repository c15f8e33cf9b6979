# After global placement

# Connect the supply pins of the port buffers and the placement buffers
global_connect
