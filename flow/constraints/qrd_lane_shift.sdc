set mode shift
source [file join [file dirname [info script]] qrd_lane.sdc]
