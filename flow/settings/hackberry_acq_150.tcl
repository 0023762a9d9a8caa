# Top level, 150 MHz grade: settings that differ from the top's own
# (flow/settings/hackberry_acq.tcl), read after them. None so far: the first
# routed layout of the grade met setup at sign-off by +0.442 ns.
