# Port partition, fast grade, functional mode
#
# The top's core-side budgets keep their picoseconds at the fast grade, so
# the partition's follow from them as at the base grade. The top counts from
# the cclk edge at its own port, because cclk reaches no register of the top,
# so the partition's cclk tree lies inside the top's budget, and the top's
# strip buffer and wire take 20 ps more. The tree is budgeted at 210 ps, the
# top's input buffer included: with BUFx8 to BUFx24 the trial placement's
# tree had a mean of 194 ps at SS (run r20), and the top's buffer and wire
# to the pin take about 15 ps.
#   inputs  -max top + 20: wr_* 430, rq_*, rd_ready and crst_n 385, at the pin
#   inputs  -min top: 0, at the pin
#   outputs -max top + 20 + 210: rd_*, wr_ready, rq_ready 685
# With a period of 826.446 ps this leaves 116.6 ps inside the partition for
# clock to output, against 156.8 ps at the base grade.
# Bank and scoreboard ports are flop to flop with the top in one xclk cycle
# (765.228 ps less 23 ps of uncertainty). Each share of the base grade is
# cut by the ratio of the periods (1 / 1.1), so that both levels give up the
# same part of the cycle:
#   {wb,eb}_wr_*, {wb,eb}_rd_{valid,bank,row} out 545 (top arbitration and mux)
#   {wb,eb}_rd_data in 500 (SRAM access and the top's return mux)
#   {wb,eb}_wr_ready, {wb,eb}_done_* in 273 (registered in the top)
#   sb_* out 364, xrst_n in 364 (top flop to partition flop)
#   sb_* in 320: the scoreboard's limits leave registers of the top and
#   reach the pin through its buffers alone, while the partition compares
#   them before a clock gate's enable, whose setup takes 52 ps at SS
#   -min 25 on inputs from top flops (fastest clock to output at FF)
# Scan ports get 300 ps at the top in this mode, where nothing uses them,
# plus the same allowances here: scan_in 320, scan_out 320 on xclk and 530
# on cclk, and scan_in -min 0 on both, on cclk at the pin.

source /opt/signoff/sdc.tcl

# Exchange clock, 1,306.8 MHz
create_clock -name xclk -period 765.228 [get_ports xclk]
set_clock_uncertainty -setup 22.96 [get_clocks xclk]
set_clock_uncertainty -hold 10 [get_clocks xclk]

# Core clock, 1,210 MHz
create_clock -name cclk -period 826.446 [get_ports cclk]
set_clock_uncertainty -setup 24.80 [get_clocks cclk]
set_clock_uncertainty -hold 10 [get_clocks cclk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Scan chains 2 and 3
set_input_delay -clock cclk -max 320 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay -clock cclk -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$cclk_at -max 530 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$cclk_at -min 0 [get_ports {scan_out[2] scan_out[3]}]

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

# Scan chains 0 and 1
set_input_delay {*}$xclk_at -max 320 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$xclk_at -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$xclk_at -max 320 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$xclk_at -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Core reset into its synchronizer
# crst_n is asynchronous to cclk. Bound its wire to the first synchronizer stage
# by one cclk period and drop the hold check, which means nothing here.
set_max_delay 826.446 -ignore_clock_latency -from [get_ports crst_n]
set_false_path -hold -from [get_ports crst_n]

# Crossings from cclk to xclk
# FIFO entries, Gray pointers and handshakes written in cclk are sampled in
# xclk. Bound each by one xclk period so that an entry is stable before its
# pointer is seen, and drop the hold check between unrelated clocks.
set_max_delay 765.228 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks xclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks xclk]

# Crossings from xclk to cclk
# The same for the read data FIFO and the handshakes back, by one cclk period.
set_max_delay 826.446 -ignore_clock_latency -from [get_clocks xclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks xclk] -to [get_clocks cclk]

# Gray pointers
# Tighten the pointer bits to 382 ps, the skew target of every Gray bus at
# this grade (half the xclk period), so that no synchronizer samples two bits
# of one step in different cycles.
set_max_delay 382 -ignore_clock_latency -from [get_cells {wr_fifo.write_pointer.gray* rq_fifo.write_pointer.gray*}] -to [get_cells {wr_fifo.write_pointer_sync.stage1* rq_fifo.write_pointer_sync.stage1*}]
set_max_delay 382 -ignore_clock_latency -from [get_cells {wr_fifo.read_pointer.gray* rq_fifo.read_pointer.gray*}] -to [get_cells {wr_fifo.read_pointer_sync.stage1* rq_fifo.read_pointer_sync.stage1*}]
set_max_delay 382 -ignore_clock_latency -from [get_cells rd_fifo.write_pointer.gray*] -to [get_cells rd_fifo.write_pointer_sync.stage1*]
set_max_delay 382 -ignore_clock_latency -from [get_cells rd_fifo.read_pointer.gray*] -to [get_cells rd_fifo.read_pointer_sync.stage1*]
set_max_delay 382 -ignore_clock_latency -from [get_cells core_read.delivered_gray*] -to [get_cells delivered_sync.stage1*]
