# Top chain: scan_in, u_corr0, u_corr1, own flops, u_corr2, u_corr3, scan_out
# A lockup latch sits wherever the chain passes from one clock tree to
# another, next to the pin where it enters the next tree.
set clock_net [[$block findBTerm clk] getNet]

proc block_pin {name pin} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc enter_block {name pin net} {
  set iterm [block_pin $name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  sweep_net $old
  $iterm connect $net
}

proc leave_block {name pin} {
  set iterm [block_pin $name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  sweep_net $old
  set net [odb::dbNet_create [ord::get_db_block] "${name}_$pin"]
  $iterm connect $net
  return $net
}

proc near_pin {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 4 * 3780}]
}

set net [port_net "scan_in\[$chain\]"]
set step 0
foreach name $chain_west {
  if {$step > 0} {
    set net [lockup scan_lockup_${chain}_$step $net $clock_net [near_pin [block_pin $name "scan_in\[$chain\]"]]]
  }
  enter_block $name "scan_in\[$chain\]" $net
  set net [leave_block $name "scan_out\[$chain\]"]
  incr step
}

set from [block_pin [lindex $chain_west end] "scan_out\[$chain\]"]
set to [block_pin [lindex $chain_east 0] "scan_in\[$chain\]"]
set order [inner_falling_edge [order_chain $members [near_pin $from] [near_pin $to]]]
set net [lockup scan_lockup_${chain}_$step $net $clock_net [centre [lindex $order 0]]]
incr step
set net [stitch $order $net]

foreach name $chain_east {
  set net [lockup scan_lockup_${chain}_$step $net $clock_net [near_pin [block_pin $name "scan_in\[$chain\]"]]]
  enter_block $name "scan_in\[$chain\]" $net
  set net [leave_block $name "scan_out\[$chain\]"]
  incr step
}
drive_port "scan_out\[$chain\]" $net
