# Partition constraints with one Gray pointer bit slowed by a heavy load

source [file join [file dirname [info script]] .. .. constraints rxb_port.func.sdc]

# load the first write pointer bit of the write FIFO far beyond its drive
set_load 400 [get_nets -of_objects [get_pins {wr_fifo.write_pointer.gray[0]$_DFFE_PP_/QN}]]
