# connect new cells' supplies
global_connect
