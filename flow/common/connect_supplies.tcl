# Supply connection

# Connect the supply pins of the cells that placement and repair have added
global_connect
