# Cut one chain link: the scan input of one flop tied low
/\\aligner\.align_last\$_DFF_P_ /,/);/ s/\.SI([^)]*)/.SI(1'b0)/
