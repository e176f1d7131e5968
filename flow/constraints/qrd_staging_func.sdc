set mode func
source [file join [file dirname [info script]] qrd_staging.sdc]
