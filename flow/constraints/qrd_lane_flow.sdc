set mode flow
source [file join [file dirname [info script]] qrd_lane.sdc]
