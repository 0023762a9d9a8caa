# Partition chain: scan_in port, own flops, scan_out port
set order [order_chain $members [centre $scan_in_port] [centre $scan_out_port]]
set tail_net [stitch $order [port_net "scan_in\[$chain\]"]]
drive_port "scan_out\[$chain\]" $tail_net
