# Exchange top, fast grade, functional mode
#
# Port budgets are the statement's, in picoseconds as at the base grade.
# Scan ports get 300 ps in this mode, where nothing uses them, so that the
# partition's scan flops, which drive them through an inverter and a port
# buffer, fit the shorter core period.

source /opt/signoff/sdc.tcl

# Exchange clock, 1,306.8 MHz
create_clock -name xclk -period 765.228 [get_ports xclk]
set_clock_uncertainty -setup 22.96 [get_clocks xclk]
set_clock_uncertainty -hold 10 [get_clocks xclk]

# Core clocks, 1,210 MHz each
create_clock -name cclk0 -period 826.446 [get_ports cclk0]
create_clock -name cclk1 -period 826.446 [get_ports cclk1]
create_clock -name cclk2 -period 826.446 [get_ports cclk2]
create_clock -name cclk3 -period 826.446 [get_ports cclk3]
set_clock_uncertainty -setup 24.80 [get_clocks {cclk0 cclk1 cclk2 cclk3}]
set_clock_uncertainty -hold 10 [get_clocks {cclk0 cclk1 cclk2 cclk3}]

# Fabric clock, 400 MHz
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10%, as its model is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set xclk_at [at_mean_arrival xclk]
set fclk_at [at_mean_arrival fclk]

# Core ports of each partition
foreach k {0 1 2 3} {
    set cclk_at [at_mean_arrival cclk$k]

    set writes [get_ports "wr${k}_valid wr${k}_data[*] wr${k}_tag[*]"]
    set_input_delay {*}$cclk_at -max 410 $writes
    set_input_delay {*}$cclk_at -min 0 $writes
    set_output_delay {*}$cclk_at -max 455 [get_ports wr${k}_ready]
    set_output_delay {*}$cclk_at -min 0 [get_ports wr${k}_ready]

    set requests [get_ports "rq${k}_valid rq${k}_rect[*]"]
    set_input_delay {*}$cclk_at -max 365 $requests
    set_input_delay {*}$cclk_at -min 0 $requests
    set_output_delay {*}$cclk_at -max 455 [get_ports rq${k}_ready]
    set_output_delay {*}$cclk_at -min 0 [get_ports rq${k}_ready]

    set reads [get_ports "rd${k}_valid rd${k}_data[*] rd${k}_last rd${k}_restart"]
    set_output_delay {*}$cclk_at -max 455 $reads
    set_output_delay {*}$cclk_at -min 0 $reads
    set_input_delay {*}$cclk_at -max 365 [get_ports rd${k}_ready]
    set_input_delay {*}$cclk_at -min 0 [get_ports rd${k}_ready]

    set_input_delay {*}$cclk_at -max 365 [get_ports crst${k}_n]
    set_input_delay {*}$cclk_at -min 0 [get_ports crst${k}_n]

    set chains [list [expr {4 * $k + 2}] [expr {4 * $k + 3}]]
    set_input_delay {*}$cclk_at -max 300 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
    set_input_delay {*}$cclk_at -min 0 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
    set_output_delay {*}$cclk_at -max 300 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]
    set_output_delay {*}$cclk_at -min 0 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]
}

# Exchange reset
set_input_delay {*}$xclk_at -max 365 [get_ports xrst_n]
set_input_delay {*}$xclk_at -min 0 [get_ports xrst_n]

# Exchange scan chains, partitions' 0 and 1 and the top's 16 and 17
set chains {0 1 4 5 8 9 12 13 16 17}
set_input_delay {*}$xclk_at -max 300 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
set_input_delay {*}$xclk_at -min 0 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
set_output_delay {*}$xclk_at -max 300 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]
set_output_delay {*}$xclk_at -min 0 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]

# AHB-Lite slave
set_input_delay {*}$fclk_at -max 1380 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fclk_at -min 0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$fclk_at -max 1250 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fclk_at -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Fabric reset
set_input_delay {*}$fclk_at -max 1380 [get_ports frst_n]
set_input_delay {*}$fclk_at -min 0 [get_ports frst_n]

# Fabric scan chain 18
set_input_delay {*}$fclk_at -max 300 [get_ports {scan_in[18]}]
set_input_delay {*}$fclk_at -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fclk_at -max 300 [get_ports {scan_out[18]}]
set_output_delay {*}$fclk_at -min 0 [get_ports {scan_out[18]}]

# Raw resets into their synchronizers
# Each reset is asynchronous to its clock. Bound its wire to the first
# synchronizer stage (for crst0_n to crst3_n, inside the partition) by one
# period of that clock, and drop the hold check, which means nothing here.
set_max_delay 765.228 -ignore_clock_latency -from [get_ports xrst_n]
set_max_delay 826.446 -ignore_clock_latency -from [get_ports {crst0_n crst1_n crst2_n crst3_n}]
set_max_delay 2500 -ignore_clock_latency -from [get_ports frst_n]
set_false_path -hold -from [get_ports {xrst_n crst0_n crst1_n crst2_n crst3_n frst_n}]

# Crossings from fclk to xclk
# The apply and snapshot requests pass through synchronizers, and the
# geometry transfer register is held until its request is seen. Bound each
# path by one xclk period and drop the hold check between unrelated clocks.
set_max_delay 765.228 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks xclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks xclk]

# Crossings from xclk to fclk
# The acknowledges and the held snapshot registers, by one fclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks xclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks xclk] -to [get_clocks fclk]
