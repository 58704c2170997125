# Exchange top, fast grade, scan shift mode
#
# One tester clock drives every clock pin at 100 MHz, so all clocks are timed
# together. Port budgets are those of the functional mode. Scan ports get
# 3,000 ps in and out, about a third of the shift cycle each.

source /opt/signoff/sdc.tcl

# Exchange clock pin, shift
create_clock -name xclk -period 10000 [get_ports xclk]

# Core clock pins, shift
create_clock -name cclk0 -period 10000 [get_ports cclk0]
create_clock -name cclk1 -period 10000 [get_ports cclk1]
create_clock -name cclk2 -period 10000 [get_ports cclk2]
create_clock -name cclk3 -period 10000 [get_ports cclk3]

# Fabric clock pin, shift
create_clock -name fclk -period 10000 [get_ports fclk]

# Shift uncertainty on every clock
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10%, as its model is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Hold the raw resets inactive
# The tester keeps every reset released while it shifts, so the resets take
# one value here. Timed free, xrst_n's first synchronizer stage needed more
# hold than the 44 ps of derate skew across the 350 ps xclk tree leaves room
# for within its functional bound. The functional mode keeps them free.
set_case_analysis 1 [get_ports xrst_n]
set_case_analysis 1 [get_ports {crst0_n crst1_n crst2_n crst3_n}]
set_case_analysis 1 [get_ports frst_n]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set xclk_at [at_mean_arrival xclk]
set fclk_at [at_mean_arrival fclk]

# Core ports of each partition
foreach k {0 1 2 3} {
    set cclk_at [at_mean_arrival cclk$k]

    set chains [list [expr {4 * $k + 2}] [expr {4 * $k + 3}]]
    set_input_delay {*}$cclk_at -max 3000 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
    set_input_delay {*}$cclk_at -min 0 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
    set_output_delay {*}$cclk_at -max 3000 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]
    set_output_delay {*}$cclk_at -min 0 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]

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
}

# Exchange scan chains, partitions' 0 and 1 and the top's 16 and 17
set chains {0 1 4 5 8 9 12 13 16 17}
set_input_delay {*}$xclk_at -max 3000 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
set_input_delay {*}$xclk_at -min 0 [get_ports [lmap i $chains { string cat scan_in\[$i\] }]]
set_output_delay {*}$xclk_at -max 3000 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]
set_output_delay {*}$xclk_at -min 0 [get_ports [lmap i $chains { string cat scan_out\[$i\] }]]

# Exchange reset
set_input_delay {*}$xclk_at -max 365 [get_ports xrst_n]
set_input_delay {*}$xclk_at -min 0 [get_ports xrst_n]

# Fabric scan chain 18
set_input_delay {*}$fclk_at -max 3000 [get_ports {scan_in[18]}]
set_input_delay {*}$fclk_at -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fclk_at -max 3000 [get_ports {scan_out[18]}]
set_output_delay {*}$fclk_at -min 0 [get_ports {scan_out[18]}]

# AHB-Lite slave
set_input_delay {*}$fclk_at -max 1380 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fclk_at -min 0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$fclk_at -max 1250 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fclk_at -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Fabric reset
set_input_delay {*}$fclk_at -max 1380 [get_ports frst_n]
set_input_delay {*}$fclk_at -min 0 [get_ports frst_n]
