# Take one flop off the scan enable, so that it captures its data input in shift
/\\walker\.l_rect\[3\]\$_DFFE_PP_ /,/);/ s/\.SE([^)]*)/.SE(1'b0)/
