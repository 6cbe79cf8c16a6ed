# No rows in the 40 um gaps between macros of one row: they stay routing
# channels, and rail pieces that short would reach no TopMetal1 strap.
cut_rows -halo_width_x 20.0 -halo_width_y 5.0

# clock root cells
source [file join [file dirname [info script]] clock_root.tcl]
