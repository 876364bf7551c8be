# Bad input for make scan-chains, applied to a netlist: the scan-out cell of chain 5 drives an open net
/\\u_core\.g_scan\[5\]\.u_scan_out\.u_buf /,/;/ s/\.X([^)]*)/.X(scan_out_open)/
