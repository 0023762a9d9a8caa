# Correlator partition, 150 MHz grade, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] acq_corr_150.sdc]
