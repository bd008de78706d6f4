set sdc_mode func
source [file join [file dirname [info script]] ccb.sdc]
source [file join [file dirname [info script]] ccb_scan.sdc]
