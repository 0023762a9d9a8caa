# Correlator partition, functional mode
set sdc_mode func
source [file join [file dirname [info script]] acq_corr.sdc]
