# Hackberry-ACQ top level, functional mode
set sdc_mode func
source [file join [file dirname [info script]] hackberry_acq.sdc]
