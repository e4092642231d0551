set constraint_mode func
source [file join [file dirname [info script]] iotlb_bank.sdc]
