# Exchange top, fast grade, with four hardened partitions and 18 SRAMs
include = "signoff/rxb_top_fast.limits.toml"
design = "designs/rxb_top_fast.json"

# build folder; -D build=<folder> judges a trial layout elsewhere
[vars]
build = "build/fast"

[files]
synth = "$build/rxb_top/synth.v"
def = "$build/rxb_top/final.def"
gds = "$build/rxb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_top_fast.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rxb_port"
lef = "$build/rxb_port/rxb_port.lef"
gds = "$build/rxb_port/final.gds"
lib = { slow = "$build/rxb_port/rxb_port_SS.lib", typical = "$build/rxb_port/rxb_port_TT.lib", fast = "$build/rxb_port/rxb_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL only declares the scan ports"

# Scan ports and the shift mode's budgets, which the specification leaves to
# the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In scan shift the functional ports keep their functional budgets
[[timing.port]]
name = "wr*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.38]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "crst*"
modes = ["shift"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xrst_n"
modes = ["shift"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "frst_n"
modes = ["shift"]
input_ns = [0.0, 1.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Netlist structure the specification asks for
[[allow]]
what = "constant_output"
names = ["rd0_data[120]", "rd0_data[121]", "rd0_data[122]", "rd0_data[123]", "rd0_data[124]", "rd0_data[125]", "rd0_data[126]", "rd0_data[127]", "rd1_data[120]", "rd1_data[121]", "rd1_data[122]", "rd1_data[123]", "rd1_data[124]", "rd1_data[125]", "rd1_data[126]", "rd1_data[127]", "rd2_data[120]", "rd2_data[121]", "rd2_data[122]", "rd2_data[123]", "rd2_data[124]", "rd2_data[125]", "rd2_data[126]", "rd2_data[127]", "rd3_data[120]", "rd3_data[121]", "rd3_data[122]", "rd3_data[123]", "rd3_data[124]", "rd3_data[125]", "rd3_data[126]", "rd3_data[127]"]
reason = "the partition's word ports carry 120 bits; the top byte of every 128-bit read word is tied low, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the AHB-Lite slave answers every transfer with OKAY and never signals an error"

[[allow]]
what = "unread_input"
names = ["wr0_data[120]", "wr0_data[121]", "wr0_data[122]", "wr0_data[123]", "wr0_data[124]", "wr0_data[125]", "wr0_data[126]", "wr0_data[127]", "wr1_data[120]", "wr1_data[121]", "wr1_data[122]", "wr1_data[123]", "wr1_data[124]", "wr1_data[125]", "wr1_data[126]", "wr1_data[127]", "wr2_data[120]", "wr2_data[121]", "wr2_data[122]", "wr2_data[123]", "wr2_data[124]", "wr2_data[125]", "wr2_data[126]", "wr2_data[127]", "wr3_data[120]", "wr3_data[121]", "wr3_data[122]", "wr3_data[123]", "wr3_data[124]", "wr3_data[125]", "wr3_data[126]", "wr3_data[127]"]
reason = "the partition's word ports carry 120 bits; the top byte of every 128-bit write word is ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register of the AHB-Lite map holds bits 31 to 14; they read as zero and writes to them are ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and only tells an active transfer from IDLE and BUSY by htrans[1]"

# Clock-domain crossings of the top; those inside a partition are listed in
# the partition's own configuration
[[crossing]]
scheme = "reset"
from = ["xrst_n"]
to = ["resets.xrst_sync.stage1"]
reason = "the raw exchange reset enters through its own two-flop synchronizer on xclk, then the distribution pipeline"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["resets.frst_sync.stage1"]
reason = "the raw fabric reset enters through its own two-flop synchronizer on fclk"

[[crossing]]
scheme = "other"
from = ["crst*_n"]
to = ["partition*.crst_n"]
reason = "each raw core reset goes straight to its partition's crst_n pin, behind which the partition's two-flop synchronizer on cclk takes it; that synchronizer is judged in the partition's own run"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.apply_req"]
reason = "request level of the apply handshake, held until the acknowledge returns; neither stage takes a reset, and the acknowledge rises only once the exchange reset has ended, so the shadow loads once per request and after any exchange reset that the request meets"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.snap_req"]
reason = "request level of the snapshot handshake, held until the acknowledge returns; neither stage takes a reset, so the exchange side follows the request alone and loads the held registers once per request"

[[crossing]]
scheme = "synchroniser"
from = ["exchange_regs.apply_ack", "exchange_regs.snap_ack"]
reason = "acknowledge levels of the apply and snapshot handshakes, held until the request falls; neither takes a reset on the exchange side, and the apply acknowledge can fall but not rise during the exchange reset"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.xfer_height", "ahb_regs.xfer_width", "ahb_regs.xfer_start", "ahb_regs.xfer_enable"]
reason = "the transfer register is held still from before the apply request until its acknowledge returns, and the shadow loads it only while the synchronized request is new"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.snap_clear", "ahb_regs.snap_clear_errors"]
reason = "the clear bits (SNAP [1] and [2]) load only with a snapshot request while the handshake is idle, take no reset, and hold until the next request, and the stall and error registers take them only in the cycle in which the synchronized request is new"

[[crossing]]
scheme = "qualified"
from = ["exchange_regs.snap_status", "exchange_regs.snap_stall", "exchange_regs.snap_marks", "exchange_regs.snap_shadow"]
reason = "the snapshot registers load once per request, in the cycle in which the synchronized request is new, and then hold, since no reset touches the exchange side of the handshake; the fabric copies them only once the synchronized acknowledge has returned"

# Supply feed points, generated by scripts/bumps.py; do not edit by hand
# One bump every 50 um in x and y over the die, VDD and VSS taking
# turns. Each bump's 20 um pad feeds the M7 straps of its net
# beneath it, taken from build/fast/rxb_top/final.def.
[power]
sources.VDD = [
  ["M7", 32.012, 6.993],
  ["M7", 32.012, 16.449],
  ["M7", 32.012, 25.905],
  ["M7", 28.412, 6.993],
  ["M7", 28.412, 16.449],
  ["M7", 28.412, 25.905],
  ["M7", 24.812, 6.993],
  ["M7", 24.812, 16.449],
  ["M7", 24.812, 25.905],
  ["M7", 21.212, 6.993],
  ["M7", 21.212, 16.449],
  ["M7", 21.212, 25.905],
  ["M7", 17.612, 6.993],
  ["M7", 17.612, 16.449],
  ["M7", 17.612, 25.905],
  ["M7", 132.812, 6.993],
  ["M7", 132.812, 16.449],
  ["M7", 132.812, 25.905],
  ["M7", 129.212, 6.993],
  ["M7", 129.212, 16.449],
  ["M7", 129.212, 25.905],
  ["M7", 125.612, 6.993],
  ["M7", 125.612, 16.449],
  ["M7", 125.612, 25.905],
  ["M7", 122.012, 6.993],
  ["M7", 122.012, 16.449],
  ["M7", 122.012, 25.905],
  ["M7", 118.412, 6.993],
  ["M7", 118.412, 16.449],
  ["M7", 118.412, 25.905],
  ["M7", 114.812, 6.993],
  ["M7", 114.812, 16.449],
  ["M7", 114.812, 25.905],
  ["M7", 233.612, 6.993],
  ["M7", 233.612, 16.449],
  ["M7", 233.612, 25.905],
  ["M7", 230.012, 6.993],
  ["M7", 230.012, 16.449],
  ["M7", 230.012, 25.905],
  ["M7", 226.412, 6.993],
  ["M7", 226.412, 16.449],
  ["M7", 226.412, 25.905],
  ["M7", 222.812, 6.993],
  ["M7", 222.812, 16.449],
  ["M7", 222.812, 25.905],
  ["M7", 219.212, 6.993],
  ["M7", 219.212, 16.449],
  ["M7", 219.212, 25.905],
  ["M7", 215.612, 6.993],
  ["M7", 215.612, 16.449],
  ["M7", 215.612, 25.905],
  ["M7", 330.812, 6.993],
  ["M7", 330.812, 16.449],
  ["M7", 330.812, 25.905],
  ["M7", 327.212, 6.993],
  ["M7", 327.212, 16.449],
  ["M7", 327.212, 25.905],
  ["M7", 323.612, 6.993],
  ["M7", 323.612, 16.449],
  ["M7", 323.612, 25.905],
  ["M7", 320.012, 6.993],
  ["M7", 320.012, 16.449],
  ["M7", 320.012, 25.905],
  ["M7", 316.412, 6.993],
  ["M7", 316.412, 16.449],
  ["M7", 316.412, 25.905],
  ["M7", 431.612, 6.993],
  ["M7", 431.612, 16.449],
  ["M7", 431.612, 25.905],
  ["M7", 428.012, 6.993],
  ["M7", 428.012, 16.449],
  ["M7", 428.012, 25.905],
  ["M7", 424.412, 6.993],
  ["M7", 424.412, 16.449],
  ["M7", 424.412, 25.905],
  ["M7", 420.812, 6.993],
  ["M7", 420.812, 16.449],
  ["M7", 420.812, 25.905],
  ["M7", 417.212, 6.993],
  ["M7", 417.212, 16.449],
  ["M7", 417.212, 25.905],
  ["M7", 532.412, 6.993],
  ["M7", 532.412, 16.449],
  ["M7", 532.412, 25.905],
  ["M7", 528.812, 6.993],
  ["M7", 528.812, 16.449],
  ["M7", 528.812, 25.905],
  ["M7", 525.212, 6.993],
  ["M7", 525.212, 16.449],
  ["M7", 525.212, 25.905],
  ["M7", 521.612, 6.993],
  ["M7", 521.612, 16.449],
  ["M7", 521.612, 25.905],
  ["M7", 518.012, 6.993],
  ["M7", 518.012, 16.449],
  ["M7", 518.012, 25.905],
  ["M7", 82.412, 56.993],
  ["M7", 82.412, 66.449],
  ["M7", 82.412, 75.905],
  ["M7", 78.812, 56.993],
  ["M7", 78.812, 66.449],
  ["M7", 78.812, 75.905],
  ["M7", 75.212, 56.993],
  ["M7", 75.212, 66.449],
  ["M7", 75.212, 75.905],
  ["M7", 71.612, 56.993],
  ["M7", 71.612, 66.449],
  ["M7", 71.612, 75.905],
  ["M7", 68.012, 56.993],
  ["M7", 68.012, 66.449],
  ["M7", 68.012, 75.905],
  ["M7", 183.212, 56.993],
  ["M7", 183.212, 66.449],
  ["M7", 183.212, 75.905],
  ["M7", 179.612, 56.993],
  ["M7", 179.612, 66.449],
  ["M7", 179.612, 75.905],
  ["M7", 176.012, 56.993],
  ["M7", 176.012, 66.449],
  ["M7", 176.012, 75.905],
  ["M7", 172.412, 56.993],
  ["M7", 172.412, 66.449],
  ["M7", 172.412, 75.905],
  ["M7", 168.812, 56.993],
  ["M7", 168.812, 66.449],
  ["M7", 168.812, 75.905],
  ["M7", 165.212, 56.993],
  ["M7", 165.212, 66.449],
  ["M7", 165.212, 75.905],
  ["M7", 284.012, 56.993],
  ["M7", 284.012, 66.449],
  ["M7", 284.012, 75.905],
  ["M7", 280.412, 56.993],
  ["M7", 280.412, 66.449],
  ["M7", 280.412, 75.905],
  ["M7", 276.812, 56.993],
  ["M7", 276.812, 66.449],
  ["M7", 276.812, 75.905],
  ["M7", 273.212, 56.993],
  ["M7", 273.212, 66.449],
  ["M7", 273.212, 75.905],
  ["M7", 269.612, 56.993],
  ["M7", 269.612, 66.449],
  ["M7", 269.612, 75.905],
  ["M7", 266.012, 56.993],
  ["M7", 266.012, 66.449],
  ["M7", 266.012, 75.905],
  ["M7", 381.212, 56.993],
  ["M7", 381.212, 66.449],
  ["M7", 381.212, 75.905],
  ["M7", 377.612, 56.993],
  ["M7", 377.612, 66.449],
  ["M7", 377.612, 75.905],
  ["M7", 374.012, 56.993],
  ["M7", 374.012, 66.449],
  ["M7", 374.012, 75.905],
  ["M7", 370.412, 56.993],
  ["M7", 370.412, 66.449],
  ["M7", 370.412, 75.905],
  ["M7", 366.812, 56.993],
  ["M7", 366.812, 66.449],
  ["M7", 366.812, 75.905],
  ["M7", 482.012, 56.993],
  ["M7", 482.012, 66.449],
  ["M7", 482.012, 75.905],
  ["M7", 478.412, 56.993],
  ["M7", 478.412, 66.449],
  ["M7", 478.412, 75.905],
  ["M7", 474.812, 56.993],
  ["M7", 474.812, 66.449],
  ["M7", 474.812, 75.905],
  ["M7", 471.212, 56.993],
  ["M7", 471.212, 66.449],
  ["M7", 471.212, 75.905],
  ["M7", 467.612, 56.993],
  ["M7", 467.612, 66.449],
  ["M7", 467.612, 75.905],
  ["M7", 32.012, 106.993],
  ["M7", 32.012, 116.449],
  ["M7", 32.012, 125.905],
  ["M7", 28.412, 106.993],
  ["M7", 28.412, 116.449],
  ["M7", 28.412, 125.905],
  ["M7", 24.812, 106.993],
  ["M7", 24.812, 116.449],
  ["M7", 24.812, 125.905],
  ["M7", 21.212, 106.993],
  ["M7", 21.212, 116.449],
  ["M7", 21.212, 125.905],
  ["M7", 17.612, 106.993],
  ["M7", 17.612, 116.449],
  ["M7", 17.612, 125.905],
  ["M7", 132.812, 106.993],
  ["M7", 132.812, 116.449],
  ["M7", 132.812, 125.905],
  ["M7", 129.212, 106.993],
  ["M7", 129.212, 116.449],
  ["M7", 129.212, 125.905],
  ["M7", 125.612, 106.993],
  ["M7", 125.612, 116.449],
  ["M7", 125.612, 125.905],
  ["M7", 122.012, 106.993],
  ["M7", 122.012, 116.449],
  ["M7", 122.012, 125.905],
  ["M7", 118.412, 106.993],
  ["M7", 118.412, 116.449],
  ["M7", 118.412, 125.905],
  ["M7", 114.812, 106.993],
  ["M7", 114.812, 116.449],
  ["M7", 114.812, 125.905],
  ["M7", 233.612, 106.993],
  ["M7", 233.612, 116.449],
  ["M7", 233.612, 125.905],
  ["M7", 230.012, 106.993],
  ["M7", 230.012, 116.449],
  ["M7", 230.012, 125.905],
  ["M7", 226.412, 106.993],
  ["M7", 226.412, 116.449],
  ["M7", 226.412, 125.905],
  ["M7", 222.812, 106.993],
  ["M7", 222.812, 116.449],
  ["M7", 222.812, 125.905],
  ["M7", 219.212, 106.993],
  ["M7", 219.212, 116.449],
  ["M7", 219.212, 125.905],
  ["M7", 215.612, 106.993],
  ["M7", 215.612, 116.449],
  ["M7", 215.612, 125.905],
  ["M7", 330.812, 106.993],
  ["M7", 330.812, 116.449],
  ["M7", 330.812, 125.905],
  ["M7", 327.212, 106.993],
  ["M7", 327.212, 116.449],
  ["M7", 327.212, 125.905],
  ["M7", 323.612, 106.993],
  ["M7", 323.612, 116.449],
  ["M7", 323.612, 125.905],
  ["M7", 320.012, 106.993],
  ["M7", 320.012, 116.449],
  ["M7", 320.012, 125.905],
  ["M7", 316.412, 106.993],
  ["M7", 316.412, 116.449],
  ["M7", 316.412, 125.905],
  ["M7", 431.612, 106.993],
  ["M7", 431.612, 116.449],
  ["M7", 431.612, 125.905],
  ["M7", 428.012, 106.993],
  ["M7", 428.012, 116.449],
  ["M7", 428.012, 125.905],
  ["M7", 424.412, 106.993],
  ["M7", 424.412, 116.449],
  ["M7", 424.412, 125.905],
  ["M7", 420.812, 106.993],
  ["M7", 420.812, 116.449],
  ["M7", 420.812, 125.905],
  ["M7", 417.212, 106.993],
  ["M7", 417.212, 116.449],
  ["M7", 417.212, 125.905],
  ["M7", 532.412, 106.993],
  ["M7", 532.412, 116.449],
  ["M7", 532.412, 125.905],
  ["M7", 528.812, 106.993],
  ["M7", 528.812, 116.449],
  ["M7", 528.812, 125.905],
  ["M7", 525.212, 106.993],
  ["M7", 525.212, 116.449],
  ["M7", 525.212, 125.905],
  ["M7", 521.612, 106.993],
  ["M7", 521.612, 116.449],
  ["M7", 521.612, 125.905],
  ["M7", 518.012, 106.993],
  ["M7", 518.012, 116.449],
  ["M7", 518.012, 125.905],
  ["M7", 82.412, 156.993],
  ["M7", 82.412, 166.449],
  ["M7", 82.412, 175.905],
  ["M7", 78.812, 156.993],
  ["M7", 78.812, 166.449],
  ["M7", 78.812, 175.905],
  ["M7", 75.212, 156.993],
  ["M7", 75.212, 166.449],
  ["M7", 75.212, 175.905],
  ["M7", 71.612, 156.993],
  ["M7", 71.612, 166.449],
  ["M7", 71.612, 175.905],
  ["M7", 68.012, 156.993],
  ["M7", 68.012, 166.449],
  ["M7", 68.012, 175.905],
  ["M7", 183.212, 156.993],
  ["M7", 183.212, 166.449],
  ["M7", 183.212, 175.905],
  ["M7", 179.612, 156.993],
  ["M7", 179.612, 166.449],
  ["M7", 179.612, 175.905],
  ["M7", 176.012, 156.993],
  ["M7", 176.012, 166.449],
  ["M7", 176.012, 175.905],
  ["M7", 172.412, 156.993],
  ["M7", 172.412, 166.449],
  ["M7", 172.412, 175.905],
  ["M7", 168.812, 156.993],
  ["M7", 168.812, 166.449],
  ["M7", 168.812, 175.905],
  ["M7", 165.212, 156.993],
  ["M7", 165.212, 166.449],
  ["M7", 165.212, 175.905],
  ["M7", 284.012, 156.993],
  ["M7", 284.012, 166.449],
  ["M7", 284.012, 175.905],
  ["M7", 280.412, 156.993],
  ["M7", 280.412, 166.449],
  ["M7", 280.412, 175.905],
  ["M7", 276.812, 156.993],
  ["M7", 276.812, 166.449],
  ["M7", 276.812, 175.905],
  ["M7", 273.212, 156.993],
  ["M7", 273.212, 166.449],
  ["M7", 273.212, 175.905],
  ["M7", 269.612, 156.993],
  ["M7", 269.612, 166.449],
  ["M7", 269.612, 175.905],
  ["M7", 266.012, 156.993],
  ["M7", 266.012, 166.449],
  ["M7", 266.012, 175.905],
  ["M7", 381.212, 156.993],
  ["M7", 381.212, 166.449],
  ["M7", 381.212, 175.905],
  ["M7", 377.612, 156.993],
  ["M7", 377.612, 166.449],
  ["M7", 377.612, 175.905],
  ["M7", 374.012, 156.993],
  ["M7", 374.012, 166.449],
  ["M7", 374.012, 175.905],
  ["M7", 370.412, 156.993],
  ["M7", 370.412, 166.449],
  ["M7", 370.412, 175.905],
  ["M7", 366.812, 156.993],
  ["M7", 366.812, 166.449],
  ["M7", 366.812, 175.905],
  ["M7", 482.012, 156.993],
  ["M7", 482.012, 166.449],
  ["M7", 482.012, 175.905],
  ["M7", 478.412, 156.993],
  ["M7", 478.412, 166.449],
  ["M7", 478.412, 175.905],
  ["M7", 474.812, 156.993],
  ["M7", 474.812, 166.449],
  ["M7", 474.812, 175.905],
  ["M7", 471.212, 156.993],
  ["M7", 471.212, 166.449],
  ["M7", 471.212, 175.905],
  ["M7", 467.612, 156.993],
  ["M7", 467.612, 166.449],
  ["M7", 467.612, 175.905],
]
sources.VSS = [
  ["M7", 81.740, 6.993],
  ["M7", 81.740, 16.449],
  ["M7", 81.740, 25.905],
  ["M7", 78.140, 6.993],
  ["M7", 78.140, 16.449],
  ["M7", 78.140, 25.905],
  ["M7", 74.540, 6.993],
  ["M7", 74.540, 16.449],
  ["M7", 74.540, 25.905],
  ["M7", 70.940, 6.993],
  ["M7", 70.940, 16.449],
  ["M7", 70.940, 25.905],
  ["M7", 67.340, 6.993],
  ["M7", 67.340, 16.449],
  ["M7", 67.340, 25.905],
  ["M7", 182.540, 6.993],
  ["M7", 182.540, 16.449],
  ["M7", 182.540, 25.905],
  ["M7", 178.940, 6.993],
  ["M7", 178.940, 16.449],
  ["M7", 178.940, 25.905],
  ["M7", 175.340, 6.993],
  ["M7", 175.340, 16.449],
  ["M7", 175.340, 25.905],
  ["M7", 171.740, 6.993],
  ["M7", 171.740, 16.449],
  ["M7", 171.740, 25.905],
  ["M7", 168.140, 6.993],
  ["M7", 168.140, 16.449],
  ["M7", 168.140, 25.905],
  ["M7", 283.340, 6.993],
  ["M7", 283.340, 16.449],
  ["M7", 283.340, 25.905],
  ["M7", 279.740, 6.993],
  ["M7", 279.740, 16.449],
  ["M7", 279.740, 25.905],
  ["M7", 276.140, 6.993],
  ["M7", 276.140, 16.449],
  ["M7", 276.140, 25.905],
  ["M7", 272.540, 6.993],
  ["M7", 272.540, 16.449],
  ["M7", 272.540, 25.905],
  ["M7", 268.940, 6.993],
  ["M7", 268.940, 16.449],
  ["M7", 268.940, 25.905],
  ["M7", 265.340, 6.993],
  ["M7", 265.340, 16.449],
  ["M7", 265.340, 25.905],
  ["M7", 380.540, 6.993],
  ["M7", 380.540, 16.449],
  ["M7", 380.540, 25.905],
  ["M7", 376.940, 6.993],
  ["M7", 376.940, 16.449],
  ["M7", 376.940, 25.905],
  ["M7", 373.340, 6.993],
  ["M7", 373.340, 16.449],
  ["M7", 373.340, 25.905],
  ["M7", 369.740, 6.993],
  ["M7", 369.740, 16.449],
  ["M7", 369.740, 25.905],
  ["M7", 366.140, 6.993],
  ["M7", 366.140, 16.449],
  ["M7", 366.140, 25.905],
  ["M7", 481.340, 6.993],
  ["M7", 481.340, 16.449],
  ["M7", 481.340, 25.905],
  ["M7", 477.740, 6.993],
  ["M7", 477.740, 16.449],
  ["M7", 477.740, 25.905],
  ["M7", 474.140, 6.993],
  ["M7", 474.140, 16.449],
  ["M7", 474.140, 25.905],
  ["M7", 470.540, 6.993],
  ["M7", 470.540, 16.449],
  ["M7", 470.540, 25.905],
  ["M7", 466.940, 6.993],
  ["M7", 466.940, 16.449],
  ["M7", 466.940, 25.905],
  ["M7", 31.340, 56.993],
  ["M7", 31.340, 66.449],
  ["M7", 31.340, 75.905],
  ["M7", 27.740, 56.993],
  ["M7", 27.740, 66.449],
  ["M7", 27.740, 75.905],
  ["M7", 24.140, 56.993],
  ["M7", 24.140, 66.449],
  ["M7", 24.140, 75.905],
  ["M7", 20.540, 56.993],
  ["M7", 20.540, 66.449],
  ["M7", 20.540, 75.905],
  ["M7", 16.940, 56.993],
  ["M7", 16.940, 66.449],
  ["M7", 16.940, 75.905],
  ["M7", 132.140, 56.993],
  ["M7", 132.140, 66.449],
  ["M7", 132.140, 75.905],
  ["M7", 128.540, 56.993],
  ["M7", 128.540, 66.449],
  ["M7", 128.540, 75.905],
  ["M7", 124.940, 56.993],
  ["M7", 124.940, 66.449],
  ["M7", 124.940, 75.905],
  ["M7", 121.340, 56.993],
  ["M7", 121.340, 66.449],
  ["M7", 121.340, 75.905],
  ["M7", 117.740, 56.993],
  ["M7", 117.740, 66.449],
  ["M7", 117.740, 75.905],
  ["M7", 232.940, 56.993],
  ["M7", 232.940, 66.449],
  ["M7", 232.940, 75.905],
  ["M7", 229.340, 56.993],
  ["M7", 229.340, 66.449],
  ["M7", 229.340, 75.905],
  ["M7", 225.740, 56.993],
  ["M7", 225.740, 66.449],
  ["M7", 225.740, 75.905],
  ["M7", 222.140, 56.993],
  ["M7", 222.140, 66.449],
  ["M7", 222.140, 75.905],
  ["M7", 218.540, 56.993],
  ["M7", 218.540, 66.449],
  ["M7", 218.540, 75.905],
  ["M7", 214.940, 56.993],
  ["M7", 214.940, 66.449],
  ["M7", 214.940, 75.905],
  ["M7", 333.740, 56.993],
  ["M7", 333.740, 66.449],
  ["M7", 333.740, 75.905],
  ["M7", 330.140, 56.993],
  ["M7", 330.140, 66.449],
  ["M7", 330.140, 75.905],
  ["M7", 326.540, 56.993],
  ["M7", 326.540, 66.449],
  ["M7", 326.540, 75.905],
  ["M7", 322.940, 56.993],
  ["M7", 322.940, 66.449],
  ["M7", 322.940, 75.905],
  ["M7", 319.340, 56.993],
  ["M7", 319.340, 66.449],
  ["M7", 319.340, 75.905],
  ["M7", 315.740, 56.993],
  ["M7", 315.740, 66.449],
  ["M7", 315.740, 75.905],
  ["M7", 430.940, 56.993],
  ["M7", 430.940, 66.449],
  ["M7", 430.940, 75.905],
  ["M7", 427.340, 56.993],
  ["M7", 427.340, 66.449],
  ["M7", 427.340, 75.905],
  ["M7", 423.740, 56.993],
  ["M7", 423.740, 66.449],
  ["M7", 423.740, 75.905],
  ["M7", 420.140, 56.993],
  ["M7", 420.140, 66.449],
  ["M7", 420.140, 75.905],
  ["M7", 416.540, 56.993],
  ["M7", 416.540, 66.449],
  ["M7", 416.540, 75.905],
  ["M7", 531.740, 56.993],
  ["M7", 531.740, 66.449],
  ["M7", 531.740, 75.905],
  ["M7", 528.140, 56.993],
  ["M7", 528.140, 66.449],
  ["M7", 528.140, 75.905],
  ["M7", 524.540, 56.993],
  ["M7", 524.540, 66.449],
  ["M7", 524.540, 75.905],
  ["M7", 520.940, 56.993],
  ["M7", 520.940, 66.449],
  ["M7", 520.940, 75.905],
  ["M7", 517.340, 56.993],
  ["M7", 517.340, 66.449],
  ["M7", 517.340, 75.905],
  ["M7", 81.740, 106.993],
  ["M7", 81.740, 116.449],
  ["M7", 81.740, 125.905],
  ["M7", 78.140, 106.993],
  ["M7", 78.140, 116.449],
  ["M7", 78.140, 125.905],
  ["M7", 74.540, 106.993],
  ["M7", 74.540, 116.449],
  ["M7", 74.540, 125.905],
  ["M7", 70.940, 106.993],
  ["M7", 70.940, 116.449],
  ["M7", 70.940, 125.905],
  ["M7", 67.340, 106.993],
  ["M7", 67.340, 116.449],
  ["M7", 67.340, 125.905],
  ["M7", 182.540, 106.993],
  ["M7", 182.540, 116.449],
  ["M7", 182.540, 125.905],
  ["M7", 178.940, 106.993],
  ["M7", 178.940, 116.449],
  ["M7", 178.940, 125.905],
  ["M7", 175.340, 106.993],
  ["M7", 175.340, 116.449],
  ["M7", 175.340, 125.905],
  ["M7", 171.740, 106.993],
  ["M7", 171.740, 116.449],
  ["M7", 171.740, 125.905],
  ["M7", 168.140, 106.993],
  ["M7", 168.140, 116.449],
  ["M7", 168.140, 125.905],
  ["M7", 283.340, 106.993],
  ["M7", 283.340, 116.449],
  ["M7", 283.340, 125.905],
  ["M7", 279.740, 106.993],
  ["M7", 279.740, 116.449],
  ["M7", 279.740, 125.905],
  ["M7", 276.140, 106.993],
  ["M7", 276.140, 116.449],
  ["M7", 276.140, 125.905],
  ["M7", 272.540, 106.993],
  ["M7", 272.540, 116.449],
  ["M7", 272.540, 125.905],
  ["M7", 268.940, 106.993],
  ["M7", 268.940, 116.449],
  ["M7", 268.940, 125.905],
  ["M7", 265.340, 106.993],
  ["M7", 265.340, 116.449],
  ["M7", 265.340, 125.905],
  ["M7", 380.540, 106.993],
  ["M7", 380.540, 116.449],
  ["M7", 380.540, 125.905],
  ["M7", 376.940, 106.993],
  ["M7", 376.940, 116.449],
  ["M7", 376.940, 125.905],
  ["M7", 373.340, 106.993],
  ["M7", 373.340, 116.449],
  ["M7", 373.340, 125.905],
  ["M7", 369.740, 106.993],
  ["M7", 369.740, 116.449],
  ["M7", 369.740, 125.905],
  ["M7", 366.140, 106.993],
  ["M7", 366.140, 116.449],
  ["M7", 366.140, 125.905],
  ["M7", 481.340, 106.993],
  ["M7", 481.340, 116.449],
  ["M7", 481.340, 125.905],
  ["M7", 477.740, 106.993],
  ["M7", 477.740, 116.449],
  ["M7", 477.740, 125.905],
  ["M7", 474.140, 106.993],
  ["M7", 474.140, 116.449],
  ["M7", 474.140, 125.905],
  ["M7", 470.540, 106.993],
  ["M7", 470.540, 116.449],
  ["M7", 470.540, 125.905],
  ["M7", 466.940, 106.993],
  ["M7", 466.940, 116.449],
  ["M7", 466.940, 125.905],
  ["M7", 31.340, 156.993],
  ["M7", 31.340, 166.449],
  ["M7", 31.340, 175.905],
  ["M7", 27.740, 156.993],
  ["M7", 27.740, 166.449],
  ["M7", 27.740, 175.905],
  ["M7", 24.140, 156.993],
  ["M7", 24.140, 166.449],
  ["M7", 24.140, 175.905],
  ["M7", 20.540, 156.993],
  ["M7", 20.540, 166.449],
  ["M7", 20.540, 175.905],
  ["M7", 16.940, 156.993],
  ["M7", 16.940, 166.449],
  ["M7", 16.940, 175.905],
  ["M7", 132.140, 156.993],
  ["M7", 132.140, 166.449],
  ["M7", 132.140, 175.905],
  ["M7", 128.540, 156.993],
  ["M7", 128.540, 166.449],
  ["M7", 128.540, 175.905],
  ["M7", 124.940, 156.993],
  ["M7", 124.940, 166.449],
  ["M7", 124.940, 175.905],
  ["M7", 121.340, 156.993],
  ["M7", 121.340, 166.449],
  ["M7", 121.340, 175.905],
  ["M7", 117.740, 156.993],
  ["M7", 117.740, 166.449],
  ["M7", 117.740, 175.905],
  ["M7", 232.940, 156.993],
  ["M7", 232.940, 166.449],
  ["M7", 232.940, 175.905],
  ["M7", 229.340, 156.993],
  ["M7", 229.340, 166.449],
  ["M7", 229.340, 175.905],
  ["M7", 225.740, 156.993],
  ["M7", 225.740, 166.449],
  ["M7", 225.740, 175.905],
  ["M7", 222.140, 156.993],
  ["M7", 222.140, 166.449],
  ["M7", 222.140, 175.905],
  ["M7", 218.540, 156.993],
  ["M7", 218.540, 166.449],
  ["M7", 218.540, 175.905],
  ["M7", 214.940, 156.993],
  ["M7", 214.940, 166.449],
  ["M7", 214.940, 175.905],
  ["M7", 333.740, 156.993],
  ["M7", 333.740, 166.449],
  ["M7", 333.740, 175.905],
  ["M7", 330.140, 156.993],
  ["M7", 330.140, 166.449],
  ["M7", 330.140, 175.905],
  ["M7", 326.540, 156.993],
  ["M7", 326.540, 166.449],
  ["M7", 326.540, 175.905],
  ["M7", 322.940, 156.993],
  ["M7", 322.940, 166.449],
  ["M7", 322.940, 175.905],
  ["M7", 319.340, 156.993],
  ["M7", 319.340, 166.449],
  ["M7", 319.340, 175.905],
  ["M7", 315.740, 156.993],
  ["M7", 315.740, 166.449],
  ["M7", 315.740, 175.905],
  ["M7", 430.940, 156.993],
  ["M7", 430.940, 166.449],
  ["M7", 430.940, 175.905],
  ["M7", 427.340, 156.993],
  ["M7", 427.340, 166.449],
  ["M7", 427.340, 175.905],
  ["M7", 423.740, 156.993],
  ["M7", 423.740, 166.449],
  ["M7", 423.740, 175.905],
  ["M7", 420.140, 156.993],
  ["M7", 420.140, 166.449],
  ["M7", 420.140, 175.905],
  ["M7", 416.540, 156.993],
  ["M7", 416.540, 166.449],
  ["M7", 416.540, 175.905],
  ["M7", 531.740, 156.993],
  ["M7", 531.740, 166.449],
  ["M7", 531.740, 175.905],
  ["M7", 528.140, 156.993],
  ["M7", 528.140, 166.449],
  ["M7", 528.140, 175.905],
  ["M7", 524.540, 156.993],
  ["M7", 524.540, 166.449],
  ["M7", 524.540, 175.905],
  ["M7", 520.940, 156.993],
  ["M7", 520.940, 166.449],
  ["M7", 520.940, 175.905],
  ["M7", 517.340, 156.993],
  ["M7", 517.340, 166.449],
  ["M7", 517.340, 175.905],
]
# End of the generated feed points
