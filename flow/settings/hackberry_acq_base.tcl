# Top level of the 137.5 MHz grade with its spare pool: settings that
# differ from the top's own, read after them
source [file join [file dirname [info script]] spare_pool.tcl]

# Margins from the timing correlation (make timing-correlation):
# the flow's slack against the lower of sign-off's and flat timing's on the
# same endpoints. On the base's layouts the flow read up to 0.40 to 0.44 ns
# more setup slack at the slow corner, largest at u_peak's clock-gate enables
# and the refinement adders, and up to 0.10 ns more hold slack at the fast
# corner, at the ingress word registers behind in_data. The top's own 0.05 ns
# covered neither.
set setup_margin 0.45
set hold_margin 0.11

# Placement density. The top's 624 flops of the host copy of the bests went
# into the column between the memories, where a global route at 0.55 left
# u_refine's adder behind the candidate memory 0.58 ns short.
set place_density 0.50
