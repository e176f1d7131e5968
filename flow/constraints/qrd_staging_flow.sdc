set mode flow
source [file join [file dirname [info script]] qrd_staging.sdc]
