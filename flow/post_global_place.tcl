# After global placement

# Buffer the ports, then add the spare cells
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] spares.tcl]
