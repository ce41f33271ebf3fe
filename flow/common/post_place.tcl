# cells that placement added join the supply nets by the grid's own rules
global_connect
