# Memory BIST constraints

set sdc_mode bist
source [file join [file dirname [info script]] func.sdc]
