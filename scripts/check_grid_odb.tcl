# Supply check on a saved database
read_db $::env(GRID_CHECK_ODB)
source [file join [file dirname [info script]] .. flow check_grid.tcl]
