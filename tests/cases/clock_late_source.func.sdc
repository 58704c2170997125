# Partition constraints with 500 ps of source latency ahead of xclk

source [file join [file dirname [info script]] .. .. constraints rxb_port.func.sdc]

set_clock_latency -source 500 [get_clocks xclk]
