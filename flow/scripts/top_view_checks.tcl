# The top's timing views, timed again as the partition's are
source [file join [file dirname [info script]] view_checks.tcl]
