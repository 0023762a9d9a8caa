# Hackberry-ACQ top level, 150 MHz grade, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] hackberry_acq_150.sdc]
