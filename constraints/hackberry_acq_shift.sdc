# Hackberry-ACQ top level, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] hackberry_acq.sdc]
