# Give the port and repair buffers hold-buffer names
s/^\( *BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) input\([0-9]*\) /\1 hold1000000\2 /
s/^\( *BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) output\([0-9]*\) /\1 hold2000000\2 /
s/^\( *BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) rebuffer\([0-9]*\) /\1 hold3000000\2 /
