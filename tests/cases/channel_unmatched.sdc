source [file join [file dirname [info script]] .. .. constraints channel_func.sdc]

# a port that the partition does not have
set_input_delay -clock clk 100 [get_ports req_strobe]
