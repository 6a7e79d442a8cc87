# 90 MHz speed grade in scan shift
set srp_core_period 11.111

source [file join [file dirname [info script]] srp_shift.sdc]
