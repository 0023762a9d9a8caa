# Hackberry-ACQ top level, 150 MHz grade, functional mode
set sdc_mode func
source [file join [file dirname [info script]] hackberry_acq_150.sdc]
