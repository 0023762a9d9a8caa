# Correlator partition, 150 MHz grade, functional mode
set sdc_mode func
source [file join [file dirname [info script]] acq_corr_150.sdc]
