# supply pins of the cells that repair, the tree and the ports added since the grid
global_connect
