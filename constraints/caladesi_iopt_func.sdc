set constraint_mode func
source [file join [file dirname [info script]] caladesi_iopt.sdc]
