# Port partition, fast grade, scan shift mode
#
# One tester clock drives every clock pin at 100 MHz, so xclk and cclk are
# timed together. Port budgets are those of the functional mode, which the
# header of its file derives, and the core-side inputs count from the cclk pin
# as they do there. Scan ports get 3,000 ps at the top, so here scan_in 3,020
# and scan_out 3,020 on xclk and 3,270 on cclk.

source /opt/signoff/sdc.tcl

# Exchange clock pin, shift
create_clock -name xclk -period 10000 [get_ports xclk]
set_clock_uncertainty -setup 300 [get_clocks xclk]
set_clock_uncertainty -hold 10 [get_clocks xclk]

# Core clock pin, shift
create_clock -name cclk -period 10000 [get_ports cclk]
set_clock_uncertainty -setup 300 [get_clocks cclk]
set_clock_uncertainty -hold 10 [get_clocks cclk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Paths between the two trees
# While scan_en is high every flop takes its scan input, and no chain passes
# from one tree to the other, so a path from one clock to the other ends at a
# D pin that shift does not use. At the top the tester clock reaches the xclk
# pin about 150 ps after the cclk pin, which such a path's hold would have to
# cover for nothing. Their hold is removed; their setup stays timed at the
# shift period.
set_false_path -hold -from [get_clocks cclk] -to [get_clocks xclk]
set_false_path -hold -from [get_clocks xclk] -to [get_clocks cclk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set xclk_at [at_mean_arrival xclk]
set cclk_at [at_mean_arrival cclk]

# Core-side inputs at the cclk pin
# The top gives these ports data that may change at the cclk edge at its own
# port, with no register of its own on cclk. The partition's tree delay thus
# falls inside the hold window, so the inputs count from the clock pin and
# hold covers the real insertion at every corner.

# Scan chains 2 and 3
set_input_delay -clock cclk -max 3020 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay -clock cclk -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$cclk_at -max 3270 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$cclk_at -min 0 [get_ports {scan_out[2] scan_out[3]}]

# Write port
set_input_delay -clock cclk -max 430 [get_ports {wr_valid wr_data[*] wr_tag[*]}]
set_input_delay -clock cclk -min 0 [get_ports {wr_valid wr_data[*] wr_tag[*]}]
set_output_delay {*}$cclk_at -max 685 [get_ports wr_ready]
set_output_delay {*}$cclk_at -min 0 [get_ports wr_ready]

# Read request port
set_input_delay -clock cclk -max 385 [get_ports {rq_valid rq_rect[*]}]
set_input_delay -clock cclk -min 0 [get_ports {rq_valid rq_rect[*]}]
set_output_delay {*}$cclk_at -max 685 [get_ports rq_ready]
set_output_delay {*}$cclk_at -min 0 [get_ports rq_ready]

# Read data port
set_output_delay {*}$cclk_at -max 685 [get_ports {rd_valid rd_data[*] rd_last rd_restart}]
set_output_delay {*}$cclk_at -min 0 [get_ports {rd_valid rd_data[*] rd_last rd_restart}]
set_input_delay -clock cclk -max 385 [get_ports rd_ready]
set_input_delay -clock cclk -min 0 [get_ports rd_ready]

# Core reset
set_input_delay -clock cclk -max 385 [get_ports crst_n]
set_input_delay -clock cclk -min 0 [get_ports crst_n]

# Core reset into its synchronizer
# crst_n is asynchronous to cclk in every mode, as in the functional one.
# Timed with hold here, it took a chain of hold buffers that the functional
# setup bound to the first synchronizer stage then had to carry.
set_max_delay 826.446 -ignore_clock_latency -from [get_ports crst_n]
set_false_path -hold -from [get_ports crst_n]

# Scan chains 0 and 1
set_input_delay {*}$xclk_at -max 3020 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$xclk_at -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$xclk_at -max 3020 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$xclk_at -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Bank requests, both gaps
set requests [get_ports -filter "direction == output" {wb_* eb_*}]
set_output_delay {*}$xclk_at -max 545 $requests
set_output_delay {*}$xclk_at -min 0 $requests

# Bank returns, both gaps
set_input_delay {*}$xclk_at -max 500 [get_ports {wb_rd_data[*] eb_rd_data[*]}]
set_input_delay {*}$xclk_at -min 25 [get_ports {wb_rd_data[*] eb_rd_data[*]}]
set returns [get_ports -filter "direction == input && name !~ *_rd_data*" {wb_* eb_*}]
set_input_delay {*}$xclk_at -max 273 $returns
set_input_delay {*}$xclk_at -min 25 $returns

# Scoreboard
set positions [get_ports -filter "direction == output" sb_*]
set_output_delay {*}$xclk_at -max 364 $positions
set_output_delay {*}$xclk_at -min 0 $positions
set limits [get_ports -filter "direction == input" sb_*]
set_input_delay {*}$xclk_at -max 320 $limits
set_input_delay {*}$xclk_at -min 25 $limits

# Exchange reset
set_input_delay {*}$xclk_at -max 364 [get_ports xrst_n]
set_input_delay {*}$xclk_at -min 25 [get_ports xrst_n]
