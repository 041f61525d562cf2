source [file join [file dirname [info script]] load.tcl]
read_stage final
source [file join [file dirname [info script]] final_report.tcl]
