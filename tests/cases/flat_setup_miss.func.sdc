# Partition constraints with an xclk setup uncertainty larger than its paths allow

source [file join [file dirname [info script]] .. .. constraints rxb_port.func.sdc]

set_clock_uncertainty -setup 600 [get_clocks xclk]
