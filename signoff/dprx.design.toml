# The design's sign-off settings, which every layout of it is judged with: modes, ports,
# crossings, power and the benches. The limits are the specification's.
include = "signoff/dprx.limits.toml"
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The chip grid feeds every met5 strap at both ends, on the east and west edges.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["met5", 0.8, 38.08], ["met5", 2657.2, 38.08],
    ["met5", 0.8, 65.28], ["met5", 2657.2, 65.28],
    ["met5", 0.8, 92.48], ["met5", 2657.2, 92.48],
    ["met5", 0.8, 119.68], ["met5", 2657.2, 119.68],
    ["met5", 0.8, 146.88], ["met5", 2657.2, 146.88],
    ["met5", 0.8, 174.08], ["met5", 2657.2, 174.08],
    ["met5", 0.8, 201.28], ["met5", 2657.2, 201.28],
    ["met5", 0.8, 228.48], ["met5", 2657.2, 228.48],
    ["met5", 0.8, 255.68], ["met5", 2657.2, 255.68],
    ["met5", 0.8, 282.88], ["met5", 2657.2, 282.88],
    ["met5", 0.8, 310.08], ["met5", 2657.2, 310.08],
    ["met5", 0.8, 337.28], ["met5", 2657.2, 337.28],
    ["met5", 0.8, 364.48], ["met5", 2657.2, 364.48],
    ["met5", 0.8, 391.68], ["met5", 2657.2, 391.68],
    ["met5", 0.8, 418.88], ["met5", 2657.2, 418.88],
    ["met5", 0.8, 446.08], ["met5", 2657.2, 446.08],
    ["met5", 0.8, 473.28], ["met5", 2657.2, 473.28],
    ["met5", 0.8, 500.48], ["met5", 2657.2, 500.48],
    ["met5", 0.8, 527.68], ["met5", 2657.2, 527.68],
    ["met5", 0.8, 554.88], ["met5", 2657.2, 554.88],
    ["met5", 0.8, 582.08], ["met5", 2657.2, 582.08],
    ["met5", 0.8, 609.28], ["met5", 2657.2, 609.28],
    ["met5", 0.8, 636.48], ["met5", 2657.2, 636.48],
    ["met5", 0.8, 663.68], ["met5", 2657.2, 663.68],
    ["met5", 0.8, 690.88], ["met5", 2657.2, 690.88],
    ["met5", 0.8, 718.08], ["met5", 2657.2, 718.08],
    ["met5", 0.8, 745.28], ["met5", 2657.2, 745.28],
    ["met5", 0.8, 772.48], ["met5", 2657.2, 772.48],
    ["met5", 0.8, 799.68], ["met5", 2657.2, 799.68],
    ["met5", 0.8, 826.88], ["met5", 2657.2, 826.88],
    ["met5", 0.8, 854.08], ["met5", 2657.2, 854.08],
    ["met5", 0.8, 881.28], ["met5", 2657.2, 881.28],
    ["met5", 0.8, 908.48], ["met5", 2657.2, 908.48],
    ["met5", 0.8, 935.68], ["met5", 2657.2, 935.68],
    ["met5", 0.8, 962.88], ["met5", 2657.2, 962.88],
    ["met5", 0.8, 990.08], ["met5", 2657.2, 990.08],
    ["met5", 0.8, 1017.28], ["met5", 2657.2, 1017.28],
    ["met5", 0.8, 1044.48], ["met5", 2657.2, 1044.48],
    ["met5", 0.8, 1071.68], ["met5", 2657.2, 1071.68],
    ["met5", 0.8, 1098.88], ["met5", 2657.2, 1098.88],
    ["met5", 0.8, 1126.08], ["met5", 2657.2, 1126.08],
    ["met5", 0.8, 1153.28], ["met5", 2657.2, 1153.28],
    ["met5", 0.8, 1180.48], ["met5", 2657.2, 1180.48],
    ["met5", 0.8, 1207.68], ["met5", 2657.2, 1207.68],
    ["met5", 0.8, 1234.88], ["met5", 2657.2, 1234.88],
    ["met5", 0.8, 1262.08], ["met5", 2657.2, 1262.08],
    ["met5", 0.8, 1289.28], ["met5", 2657.2, 1289.28],
    ["met5", 0.8, 1316.48], ["met5", 2657.2, 1316.48],
    ["met5", 0.8, 1343.68], ["met5", 2657.2, 1343.68],
    ["met5", 0.8, 1370.88], ["met5", 2657.2, 1370.88],
    ["met5", 0.8, 1398.08], ["met5", 2657.2, 1398.08],
    ["met5", 0.8, 1425.28], ["met5", 2657.2, 1425.28],
    ["met5", 0.8, 1452.48], ["met5", 2657.2, 1452.48],
    ["met5", 0.8, 1479.68], ["met5", 2657.2, 1479.68],
    ["met5", 0.8, 1506.88], ["met5", 2657.2, 1506.88],
    ["met5", 0.8, 1534.08], ["met5", 2657.2, 1534.08],
    ["met5", 0.8, 1561.28], ["met5", 2657.2, 1561.28],
    ["met5", 0.8, 1588.48], ["met5", 2657.2, 1588.48],
    ["met5", 0.8, 1615.68], ["met5", 2657.2, 1615.68],
    ["met5", 0.8, 1642.88], ["met5", 2657.2, 1642.88],
    ["met5", 0.8, 1670.08], ["met5", 2657.2, 1670.08],
    ["met5", 0.8, 1697.28], ["met5", 2657.2, 1697.28],
    ["met5", 0.8, 1724.48], ["met5", 2657.2, 1724.48],
    ["met5", 0.8, 1751.68], ["met5", 2657.2, 1751.68],
]
sources.VSS = [
    ["met5", 0.8, 24.48], ["met5", 2657.2, 24.48],
    ["met5", 0.8, 51.68], ["met5", 2657.2, 51.68],
    ["met5", 0.8, 78.88], ["met5", 2657.2, 78.88],
    ["met5", 0.8, 106.08], ["met5", 2657.2, 106.08],
    ["met5", 0.8, 133.28], ["met5", 2657.2, 133.28],
    ["met5", 0.8, 160.48], ["met5", 2657.2, 160.48],
    ["met5", 0.8, 187.68], ["met5", 2657.2, 187.68],
    ["met5", 0.8, 214.88], ["met5", 2657.2, 214.88],
    ["met5", 0.8, 242.08], ["met5", 2657.2, 242.08],
    ["met5", 0.8, 269.28], ["met5", 2657.2, 269.28],
    ["met5", 0.8, 296.48], ["met5", 2657.2, 296.48],
    ["met5", 0.8, 323.68], ["met5", 2657.2, 323.68],
    ["met5", 0.8, 350.88], ["met5", 2657.2, 350.88],
    ["met5", 0.8, 378.08], ["met5", 2657.2, 378.08],
    ["met5", 0.8, 405.28], ["met5", 2657.2, 405.28],
    ["met5", 0.8, 432.48], ["met5", 2657.2, 432.48],
    ["met5", 0.8, 459.68], ["met5", 2657.2, 459.68],
    ["met5", 0.8, 486.88], ["met5", 2657.2, 486.88],
    ["met5", 0.8, 514.08], ["met5", 2657.2, 514.08],
    ["met5", 0.8, 541.28], ["met5", 2657.2, 541.28],
    ["met5", 0.8, 568.48], ["met5", 2657.2, 568.48],
    ["met5", 0.8, 595.68], ["met5", 2657.2, 595.68],
    ["met5", 0.8, 622.88], ["met5", 2657.2, 622.88],
    ["met5", 0.8, 650.08], ["met5", 2657.2, 650.08],
    ["met5", 0.8, 677.28], ["met5", 2657.2, 677.28],
    ["met5", 0.8, 704.48], ["met5", 2657.2, 704.48],
    ["met5", 0.8, 731.68], ["met5", 2657.2, 731.68],
    ["met5", 0.8, 758.88], ["met5", 2657.2, 758.88],
    ["met5", 0.8, 786.08], ["met5", 2657.2, 786.08],
    ["met5", 0.8, 813.28], ["met5", 2657.2, 813.28],
    ["met5", 0.8, 840.48], ["met5", 2657.2, 840.48],
    ["met5", 0.8, 867.68], ["met5", 2657.2, 867.68],
    ["met5", 0.8, 894.88], ["met5", 2657.2, 894.88],
    ["met5", 0.8, 922.08], ["met5", 2657.2, 922.08],
    ["met5", 0.8, 949.28], ["met5", 2657.2, 949.28],
    ["met5", 0.8, 976.48], ["met5", 2657.2, 976.48],
    ["met5", 0.8, 1003.68], ["met5", 2657.2, 1003.68],
    ["met5", 0.8, 1030.88], ["met5", 2657.2, 1030.88],
    ["met5", 0.8, 1058.08], ["met5", 2657.2, 1058.08],
    ["met5", 0.8, 1085.28], ["met5", 2657.2, 1085.28],
    ["met5", 0.8, 1112.48], ["met5", 2657.2, 1112.48],
    ["met5", 0.8, 1139.68], ["met5", 2657.2, 1139.68],
    ["met5", 0.8, 1166.88], ["met5", 2657.2, 1166.88],
    ["met5", 0.8, 1194.08], ["met5", 2657.2, 1194.08],
    ["met5", 0.8, 1221.28], ["met5", 2657.2, 1221.28],
    ["met5", 0.8, 1248.48], ["met5", 2657.2, 1248.48],
    ["met5", 0.8, 1275.68], ["met5", 2657.2, 1275.68],
    ["met5", 0.8, 1302.88], ["met5", 2657.2, 1302.88],
    ["met5", 0.8, 1330.08], ["met5", 2657.2, 1330.08],
    ["met5", 0.8, 1357.28], ["met5", 2657.2, 1357.28],
    ["met5", 0.8, 1384.48], ["met5", 2657.2, 1384.48],
    ["met5", 0.8, 1411.68], ["met5", 2657.2, 1411.68],
    ["met5", 0.8, 1438.88], ["met5", 2657.2, 1438.88],
    ["met5", 0.8, 1466.08], ["met5", 2657.2, 1466.08],
    ["met5", 0.8, 1493.28], ["met5", 2657.2, 1493.28],
    ["met5", 0.8, 1520.48], ["met5", 2657.2, 1520.48],
    ["met5", 0.8, 1547.68], ["met5", 2657.2, 1547.68],
    ["met5", 0.8, 1574.88], ["met5", 2657.2, 1574.88],
    ["met5", 0.8, 1602.08], ["met5", 2657.2, 1602.08],
    ["met5", 0.8, 1629.28], ["met5", 2657.2, 1629.28],
    ["met5", 0.8, 1656.48], ["met5", 2657.2, 1656.48],
    ["met5", 0.8, 1683.68], ["met5", 2657.2, 1683.68],
    ["met5", 0.8, 1710.88], ["met5", 2657.2, 1710.88],
    ["met5", 0.8, 1738.08], ["met5", 2657.2, 1738.08],
]

# scan ports, shift mode only
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these inputs to 40 ps, which no cell meets; the SDC's 1.0 ns max transition holds them"

# lock-up latches of the scan chains, one ahead of each falling-edge loss capture flop
[[allow]]
what = "latch"
names = ["u_loss_capture_a.held_fall*_lockup", "u_loss_capture_b.held_fall*_lockup"]
reason = "scan lock-up latches (dlxtn, open while the clock is low) that the stitching puts where a chain goes from a rising-edge flop to a falling-edge one; in functional mode they feed only the scan input of the flop behind them"

# the register map's widest field is 24 bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, so writes ignore bits 31 to 24"

# crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["link_ok_a_link", "link_ok_b_link", "u_fifo_a.read_gray", "u_fifo_a.write_gray", "u_fifo_b.read_gray", "u_fifo_b.write_gray", "u_register_file.u_link_a_settings.acknowledge", "u_register_file.u_link_a_settings.request", "u_register_file.u_link_a_status.acknowledge", "u_register_file.u_link_a_status.held_valid", "u_register_file.u_link_a_status.request", "u_register_file.u_link_b_settings.acknowledge", "u_register_file.u_link_b_settings.request", "u_register_file.u_link_b_status.acknowledge", "u_register_file.u_link_b_status.held_valid", "u_register_file.u_link_b_status.request", "u_register_file.u_pixel_settings.acknowledge", "u_register_file.u_pixel_settings.request", "u_register_file.u_pixel_status.acknowledge", "u_register_file.u_pixel_status.held_valid", "u_register_file.u_pixel_status.request"]
reason = "link status levels, the FIFOs' Gray pointers, the handshake toggles and the status snapshots' valid flags, each bit through its own sync_cell"

# A pulse capture, which the reset scheme's structure does not describe: sign-off takes it on its
# reason, and the short-flag bench run and the netlist sweep of short flags test it.
[[crossing]]
scheme = "other"
from = ["link_a_lock_lost", "link_b_lock_lost"]
to = ["u_loss_capture_a.held_rise", "u_loss_capture_a.held_fall", "u_loss_capture_b.held_rise", "u_loss_capture_b.held_fall"]
reason = "each loss flag sets its two capture flops asynchronously, one on each pixel clock edge; the pixel side takes them through the two-stage loss synchronizer u_loss_sync_x, and each flop clears on its own edge once that synchronizer shows the loss and the flag is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_cfg.u_sync.stage", "u_reset_sync_link_a.u_sync.stage", "u_reset_sync_link_b.u_sync.stage", "u_block_reset_sync_link_a.u_sync.stage", "u_block_reset_sync_link_b.u_sync.stage", "u_reset_sync_pix.u_sync.stage"]
reason = "outside resets: asserted asynchronously, released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_loss_capture_a.held_rise", "u_loss_capture_a.held_fall", "u_loss_capture_b.held_rise", "u_loss_capture_b.held_fall", "u_loss_sync_a.stage[1]", "u_loss_sync_b.stage[1]"]
to = ["u_reset_sync_link_a.u_sync.stage", "u_reset_sync_link_b.u_sync.stage"]
reason = "the loss capture flops reset their link's reset synchronizer, the loss flags' only way into the link domain, and the synchronized loss holds it until it has fallen again; the release is synchronized to the link clock there"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_link_a.u_sync.stage[1]", "u_reset_sync_link_b.u_sync.stage[1]", "u_reset_sync_pix.u_sync.stage[1]"]
reason = "each domain's synchronized reset goes through a two-flop synchronizer into the config domain, which starts no settings transfer to a domain it sees in reset; a link's reset also clears the first stage of its synchronizer asynchronously, and the second stage, on the config reset alone, takes the clear at the next config edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_pixel_settings.held_data", "u_register_file.u_pixel_settings.held_event", "u_register_file.u_link_a_settings.held_data", "u_register_file.u_link_a_settings.held_event", "u_register_file.u_link_b_settings.held_data", "u_register_file.u_link_b_settings.held_event"]
reason = "settings held stable from the request toggle until its acknowledge returns; the receiving side loads them on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_pixel_status.held_data", "u_register_file.u_link_a_status.held_data", "u_register_file.u_link_b_status.held_data"]
reason = "status snapshots held stable until acknowledged; the config side copies them on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.storage", "u_fifo_b.storage"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

# The sign-off bench holds its limit of twelve runs, so link_status runs as a bench of its own.
[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=link_status"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=short_loss"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=msa_read"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=short_flag_writes"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=read_faults"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=line_errors"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=status_consistency"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=loop_slew"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=control_toggles"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=slot_realign"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=realign_frame_start"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=vbid_missing"]

[[extra_bench]]
top = "dprx_tb"
files = ["tb/encoder_8b10b.sv", "tb/raster.sv", "tb/dp_source.sv", "tb/link_clock.sv", "tb/pll_model.sv", "tb/reg_master.sv", "tb/video_checker.sv", "tb/dprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=vbid_error"]
