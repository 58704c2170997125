# Port partition, hardened four times at the top
include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"

# build folder; -D build=<folder> judges a trial layout elsewhere
[vars]
build = "build"

[files]
synth = "$build/rxb_port/synth.v"
def = "$build/rxb_port/final.def"
gds = "$build/rxb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_port.shift.sdc"]

# The bench runs the partition where it stands in the top, whose SRAMs need
# their model
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL only declares the scan ports"

# With two positions waiting, the first goes out once the rectangles before
# it are delivered; a queue that keeps only the newest stamp holds it for the
# second one's rectangles, which the bench's two-position case must see
[[fault]]
patch = "tests/cases/stamp_slot_zero.patch"
fails = "bench"

# Spare ports, reserved for a metal-only change
[[allow]]
what = "unread_input"
names = ["sb_spare_in"]
reason = "spare inputs on the scoreboard band, read by nothing until a metal-only change connects them to spare cells"

[[allow]]
what = "constant_output"
names = ["sb_spare_out"]
reason = "spare outputs on the scoreboard band, driven low from a tie cell until a metal-only change drives them from spare cells"

# Port budgets derived from the top's (see the partition SDC). Core-side
# inputs get the top's budget and the strip buffer, counted from the cclk pin
# so that the partition's tree lies inside their hold window. An entry's
# reference binds every port that it names, so inputs and outputs of one
# interface have entries of their own.
[[timing.port]]
name = "wr_valid"
input_ns = [0.0, 0.43]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_data*"
input_ns = [0.0, 0.43]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_tag*"
input_ns = [0.0, 0.43]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq_valid"
input_ns = [0.0, 0.385]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq_rect*"
input_ns = [0.0, 0.385]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_ready"
input_ns = [0.0, 0.385]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "crst_n"
input_ns = [0.0, 0.385]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core-side outputs: the top's budget, the strip buffer and the 250 ps cclk
# tree, counted from the mean arrival
[[timing.port]]
name = "wr_ready"
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq_ready"
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_valid"
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_data*"
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_last"
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_restart"
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# exchange side: flop to flop with the top within one xclk cycle
[[timing.port]]
name = "wb_rd_data*"
input_ns = [0.025, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eb_rd_data*"
input_ns = [0.025, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_*"
input_ns = [0.025, 0.3]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eb_*"
input_ns = [0.025, 0.3]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sb_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xrst_n"
input_ns = [0.025, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains 0 and 1 are on xclk, flop to flop with the top
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in[0]"
modes = ["shift"]
input_ns = [0.0, 3.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in[1]"
modes = ["shift"]
input_ns = [0.0, 3.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains 2 and 3 are on cclk, counted from its pin like the other
# core-side inputs
[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.42]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in[2]"
modes = ["shift"]
input_ns = [0.0, 3.02]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 0.42]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in[3]"
modes = ["shift"]
input_ns = [0.0, 3.02]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["crst_n"]
to = ["reset_ctrl.core_reset_sync.stage1"]
reason = "the raw core reset enters through its own two-flop synchronizer on cclk"

[[crossing]]
scheme = "synchroniser"
from = ["reset_ctrl.core_closed", "reset_ctrl.exchange_running", "reset_ctrl.exchange_closing", "reset_ctrl.exchange_seen", "reset_ctrl.core_reset"]
reason = "levels of the reset handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["wr_fifo.write_pointer.gray", "wr_fifo.read_pointer.gray", "rq_fifo.write_pointer.gray", "rq_fifo.read_pointer.gray", "rd_fifo.write_pointer.gray", "rd_fifo.read_pointer.gray", "core_read.delivered_gray"]
gated_by = ["reset_ctrl.core_flush", "reset_ctrl.closed_to_exchange.stage2"]
reason = "Gray pointers and the Gray count of delivered rectangles, which change one bit a step; the second stage takes the side's own reset, which the reset handshake orders"

[[crossing]]
scheme = "qualified"
from = ["wr_fifo.g_entry[*].value", "rq_fifo.g_entry[*].value", "rd_fifo.g_entry[*].value"]
reason = "FIFO entries are read only once the synchronized write pointer has passed them, and stay unchanged until the synchronized read pointer frees them"
