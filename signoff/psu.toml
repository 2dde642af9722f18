include = "signoff/psu.limits.toml"
design = "design.json"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "psu_tile"
lef = "build/psu_tile/views/psu_tile.lef"
gds = "build/psu_tile/final.gds"
lib = { slow = "build/psu_tile/views/psu_tile_ss.lib", typical = "build/psu_tile/views/psu_tile_tt.lib", fast = "build/psu_tile/views/psu_tile_ff.lib" }

# BUILT BY THE FLOW
[files]
synth = "build/psu/synth.v"
def = "build/psu/final.def"
gds = "build/psu/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/psu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psu.shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The scan pins carry no function while scan_en is 0, but they are still
# timed. The pclk chain keeps the APB's budget, the inputs of the chains that
# run straight into tile 0 get 100 ps, since the tile's own input path takes
# the rest of the cycle, and the other clk chains keep the seed port's.
[[timing.port]]
name = ["scan_in[11]", "scan_out[11]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# TEXEL CAPTURE CLOCK
# The texel capture registers are clocked ahead of the mean on a branch of
# their own, so that their 0 ps minimum input delay needs few delay cells at FF
# while the 460 ps maximum still meets setup at SS (specification, Port
# budgets, texel capture window).
[[timing.offset]]
name = ["u_input_buffer.capture_q*", "u_input_buffer.capture_seen_q*"]
reason = "clocked about 54 ps (SS) and 32 ps (FF) ahead of the mean arrival by design, so that the texel inputs meet hold at FF with few delay cells"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after placement"

# STRUCTURE
# The writable fields of the register map lie in bits 4:0 (COMMAND bits 1:0,
# IRQ_STATUS and IRQ_ENABLE bits 4:0), so the other write data bits are read
# by nothing.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map's writable fields are bits 4:0; the other write data bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.pin_q"]
reason = "the core reset pin is asynchronous and enters its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.pin_q"]
reason = "the APB reset pin is asynchronous and enters its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req_q", "u_apb_regs.status_ack_q", "u_core_bridge.cmd_ack_q", "u_core_bridge.status_req_q", "u_core_reset.logic_q"]
reason = "the four-phase request and acknowledge of the command and status handshakes, and the core's reset level read as STATUS.CORE_RESET, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_code_q"]
reason = "the command code is held while the command request is up; the core takes it in the cycle its synchronized request first rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.load_mode_q", "u_core_bridge.change_pending_q", "u_core_bridge.idle_q", "u_core_bridge.blocks_in_q", "u_core_bridge.records_out_q", "u_core_bridge.load_beats_q", "u_core_bridge.stray_beats_q"]
reason = "the status snapshot is held while the status request is up; the APB side copies it, and compares it for the interrupt bits, in the cycle its synchronized request is seen"

# SUPPLY BUMPS
# 16 um bumps in rows 19.6 um apart, VDD and VSS in turn, 49.6 um apart along
# a row over every second M9 strap of their net, each fed at five points along
# its strap under the pad. The list is the one flow/psu/pdn.tcl writes to
# reports/supply_bumps.txt.
[power]
sources.VDD = [
    ["M9", 16.400, 20.840],
    ["M9", 16.400, 24.840],
    ["M9", 16.400, 28.840],
    ["M9", 16.400, 32.840],
    ["M9", 16.400, 36.840],
    ["M9", 16.400, 60.040],
    ["M9", 16.400, 64.040],
    ["M9", 16.400, 68.040],
    ["M9", 16.400, 72.040],
    ["M9", 16.400, 76.040],
    ["M9", 16.400, 99.240],
    ["M9", 16.400, 103.240],
    ["M9", 16.400, 107.240],
    ["M9", 16.400, 111.240],
    ["M9", 16.400, 115.240],
    ["M9", 66.000, 20.840],
    ["M9", 66.000, 24.840],
    ["M9", 66.000, 28.840],
    ["M9", 66.000, 32.840],
    ["M9", 66.000, 36.840],
    ["M9", 66.000, 60.040],
    ["M9", 66.000, 64.040],
    ["M9", 66.000, 68.040],
    ["M9", 66.000, 72.040],
    ["M9", 66.000, 76.040],
    ["M9", 66.000, 99.240],
    ["M9", 66.000, 103.240],
    ["M9", 66.000, 107.240],
    ["M9", 66.000, 111.240],
    ["M9", 66.000, 115.240],
    ["M9", 115.600, 20.840],
    ["M9", 115.600, 24.840],
    ["M9", 115.600, 28.840],
    ["M9", 115.600, 32.840],
    ["M9", 115.600, 36.840],
    ["M9", 115.600, 60.040],
    ["M9", 115.600, 64.040],
    ["M9", 115.600, 68.040],
    ["M9", 115.600, 72.040],
    ["M9", 115.600, 76.040],
    ["M9", 115.600, 99.240],
    ["M9", 115.600, 103.240],
    ["M9", 115.600, 107.240],
    ["M9", 115.600, 111.240],
    ["M9", 115.600, 115.240],
    ["M9", 165.200, 20.840],
    ["M9", 165.200, 24.840],
    ["M9", 165.200, 28.840],
    ["M9", 165.200, 32.840],
    ["M9", 165.200, 36.840],
    ["M9", 165.200, 60.040],
    ["M9", 165.200, 64.040],
    ["M9", 165.200, 68.040],
    ["M9", 165.200, 72.040],
    ["M9", 165.200, 76.040],
    ["M9", 165.200, 99.240],
    ["M9", 165.200, 103.240],
    ["M9", 165.200, 107.240],
    ["M9", 165.200, 111.240],
    ["M9", 165.200, 115.240],
    ["M9", 214.800, 20.840],
    ["M9", 214.800, 24.840],
    ["M9", 214.800, 28.840],
    ["M9", 214.800, 32.840],
    ["M9", 214.800, 36.840],
    ["M9", 214.800, 60.040],
    ["M9", 214.800, 64.040],
    ["M9", 214.800, 68.040],
    ["M9", 214.800, 72.040],
    ["M9", 214.800, 76.040],
    ["M9", 214.800, 99.240],
    ["M9", 214.800, 103.240],
    ["M9", 214.800, 107.240],
    ["M9", 214.800, 111.240],
    ["M9", 214.800, 115.240],
    ["M9", 264.400, 20.840],
    ["M9", 264.400, 24.840],
    ["M9", 264.400, 28.840],
    ["M9", 264.400, 32.840],
    ["M9", 264.400, 36.840],
    ["M9", 264.400, 60.040],
    ["M9", 264.400, 64.040],
    ["M9", 264.400, 68.040],
    ["M9", 264.400, 72.040],
    ["M9", 264.400, 76.040],
    ["M9", 264.400, 99.240],
    ["M9", 264.400, 103.240],
    ["M9", 264.400, 107.240],
    ["M9", 264.400, 111.240],
    ["M9", 264.400, 115.240],
    ["M9", 314.000, 20.840],
    ["M9", 314.000, 24.840],
    ["M9", 314.000, 28.840],
    ["M9", 314.000, 32.840],
    ["M9", 314.000, 36.840],
    ["M9", 314.000, 60.040],
    ["M9", 314.000, 64.040],
    ["M9", 314.000, 68.040],
    ["M9", 314.000, 72.040],
    ["M9", 314.000, 76.040],
    ["M9", 314.000, 99.240],
    ["M9", 314.000, 103.240],
    ["M9", 314.000, 107.240],
    ["M9", 314.000, 111.240],
    ["M9", 314.000, 115.240],
    ["M9", 363.600, 20.840],
    ["M9", 363.600, 24.840],
    ["M9", 363.600, 28.840],
    ["M9", 363.600, 32.840],
    ["M9", 363.600, 36.840],
    ["M9", 363.600, 60.040],
    ["M9", 363.600, 64.040],
    ["M9", 363.600, 68.040],
    ["M9", 363.600, 72.040],
    ["M9", 363.600, 76.040],
    ["M9", 363.600, 99.240],
    ["M9", 363.600, 103.240],
    ["M9", 363.600, 107.240],
    ["M9", 363.600, 111.240],
    ["M9", 363.600, 115.240],
    ["M9", 413.200, 20.840],
    ["M9", 413.200, 24.840],
    ["M9", 413.200, 28.840],
    ["M9", 413.200, 32.840],
    ["M9", 413.200, 36.840],
    ["M9", 413.200, 60.040],
    ["M9", 413.200, 64.040],
    ["M9", 413.200, 68.040],
    ["M9", 413.200, 72.040],
    ["M9", 413.200, 76.040],
    ["M9", 413.200, 99.240],
    ["M9", 413.200, 103.240],
    ["M9", 413.200, 107.240],
    ["M9", 413.200, 111.240],
    ["M9", 413.200, 115.240],
    ["M9", 462.800, 20.840],
    ["M9", 462.800, 24.840],
    ["M9", 462.800, 28.840],
    ["M9", 462.800, 32.840],
    ["M9", 462.800, 36.840],
    ["M9", 462.800, 60.040],
    ["M9", 462.800, 64.040],
    ["M9", 462.800, 68.040],
    ["M9", 462.800, 72.040],
    ["M9", 462.800, 76.040],
    ["M9", 462.800, 99.240],
    ["M9", 462.800, 103.240],
    ["M9", 462.800, 107.240],
    ["M9", 462.800, 111.240],
    ["M9", 462.800, 115.240],
]
sources.VSS = [
    ["M9", 28.800, 1.240],
    ["M9", 28.800, 5.240],
    ["M9", 28.800, 9.240],
    ["M9", 28.800, 13.240],
    ["M9", 28.800, 17.240],
    ["M9", 28.800, 40.440],
    ["M9", 28.800, 44.440],
    ["M9", 28.800, 48.440],
    ["M9", 28.800, 52.440],
    ["M9", 28.800, 56.440],
    ["M9", 28.800, 79.640],
    ["M9", 28.800, 83.640],
    ["M9", 28.800, 87.640],
    ["M9", 28.800, 91.640],
    ["M9", 28.800, 95.640],
    ["M9", 28.800, 118.840],
    ["M9", 28.800, 122.840],
    ["M9", 28.800, 126.840],
    ["M9", 28.800, 130.840],
    ["M9", 28.800, 134.840],
    ["M9", 78.400, 1.240],
    ["M9", 78.400, 5.240],
    ["M9", 78.400, 9.240],
    ["M9", 78.400, 13.240],
    ["M9", 78.400, 17.240],
    ["M9", 78.400, 40.440],
    ["M9", 78.400, 44.440],
    ["M9", 78.400, 48.440],
    ["M9", 78.400, 52.440],
    ["M9", 78.400, 56.440],
    ["M9", 78.400, 79.640],
    ["M9", 78.400, 83.640],
    ["M9", 78.400, 87.640],
    ["M9", 78.400, 91.640],
    ["M9", 78.400, 95.640],
    ["M9", 78.400, 118.840],
    ["M9", 78.400, 122.840],
    ["M9", 78.400, 126.840],
    ["M9", 78.400, 130.840],
    ["M9", 78.400, 134.840],
    ["M9", 128.000, 1.240],
    ["M9", 128.000, 5.240],
    ["M9", 128.000, 9.240],
    ["M9", 128.000, 13.240],
    ["M9", 128.000, 17.240],
    ["M9", 128.000, 40.440],
    ["M9", 128.000, 44.440],
    ["M9", 128.000, 48.440],
    ["M9", 128.000, 52.440],
    ["M9", 128.000, 56.440],
    ["M9", 128.000, 79.640],
    ["M9", 128.000, 83.640],
    ["M9", 128.000, 87.640],
    ["M9", 128.000, 91.640],
    ["M9", 128.000, 95.640],
    ["M9", 128.000, 118.840],
    ["M9", 128.000, 122.840],
    ["M9", 128.000, 126.840],
    ["M9", 128.000, 130.840],
    ["M9", 128.000, 134.840],
    ["M9", 177.600, 1.240],
    ["M9", 177.600, 5.240],
    ["M9", 177.600, 9.240],
    ["M9", 177.600, 13.240],
    ["M9", 177.600, 17.240],
    ["M9", 177.600, 40.440],
    ["M9", 177.600, 44.440],
    ["M9", 177.600, 48.440],
    ["M9", 177.600, 52.440],
    ["M9", 177.600, 56.440],
    ["M9", 177.600, 79.640],
    ["M9", 177.600, 83.640],
    ["M9", 177.600, 87.640],
    ["M9", 177.600, 91.640],
    ["M9", 177.600, 95.640],
    ["M9", 177.600, 118.840],
    ["M9", 177.600, 122.840],
    ["M9", 177.600, 126.840],
    ["M9", 177.600, 130.840],
    ["M9", 177.600, 134.840],
    ["M9", 227.200, 1.240],
    ["M9", 227.200, 5.240],
    ["M9", 227.200, 9.240],
    ["M9", 227.200, 13.240],
    ["M9", 227.200, 17.240],
    ["M9", 227.200, 40.440],
    ["M9", 227.200, 44.440],
    ["M9", 227.200, 48.440],
    ["M9", 227.200, 52.440],
    ["M9", 227.200, 56.440],
    ["M9", 227.200, 79.640],
    ["M9", 227.200, 83.640],
    ["M9", 227.200, 87.640],
    ["M9", 227.200, 91.640],
    ["M9", 227.200, 95.640],
    ["M9", 227.200, 118.840],
    ["M9", 227.200, 122.840],
    ["M9", 227.200, 126.840],
    ["M9", 227.200, 130.840],
    ["M9", 227.200, 134.840],
    ["M9", 276.800, 1.240],
    ["M9", 276.800, 5.240],
    ["M9", 276.800, 9.240],
    ["M9", 276.800, 13.240],
    ["M9", 276.800, 17.240],
    ["M9", 276.800, 40.440],
    ["M9", 276.800, 44.440],
    ["M9", 276.800, 48.440],
    ["M9", 276.800, 52.440],
    ["M9", 276.800, 56.440],
    ["M9", 276.800, 79.640],
    ["M9", 276.800, 83.640],
    ["M9", 276.800, 87.640],
    ["M9", 276.800, 91.640],
    ["M9", 276.800, 95.640],
    ["M9", 276.800, 118.840],
    ["M9", 276.800, 122.840],
    ["M9", 276.800, 126.840],
    ["M9", 276.800, 130.840],
    ["M9", 276.800, 134.840],
    ["M9", 326.400, 1.240],
    ["M9", 326.400, 5.240],
    ["M9", 326.400, 9.240],
    ["M9", 326.400, 13.240],
    ["M9", 326.400, 17.240],
    ["M9", 326.400, 40.440],
    ["M9", 326.400, 44.440],
    ["M9", 326.400, 48.440],
    ["M9", 326.400, 52.440],
    ["M9", 326.400, 56.440],
    ["M9", 326.400, 79.640],
    ["M9", 326.400, 83.640],
    ["M9", 326.400, 87.640],
    ["M9", 326.400, 91.640],
    ["M9", 326.400, 95.640],
    ["M9", 326.400, 118.840],
    ["M9", 326.400, 122.840],
    ["M9", 326.400, 126.840],
    ["M9", 326.400, 130.840],
    ["M9", 326.400, 134.840],
    ["M9", 376.000, 1.240],
    ["M9", 376.000, 5.240],
    ["M9", 376.000, 9.240],
    ["M9", 376.000, 13.240],
    ["M9", 376.000, 17.240],
    ["M9", 376.000, 40.440],
    ["M9", 376.000, 44.440],
    ["M9", 376.000, 48.440],
    ["M9", 376.000, 52.440],
    ["M9", 376.000, 56.440],
    ["M9", 376.000, 79.640],
    ["M9", 376.000, 83.640],
    ["M9", 376.000, 87.640],
    ["M9", 376.000, 91.640],
    ["M9", 376.000, 95.640],
    ["M9", 376.000, 118.840],
    ["M9", 376.000, 122.840],
    ["M9", 376.000, 126.840],
    ["M9", 376.000, 130.840],
    ["M9", 376.000, 134.840],
    ["M9", 425.600, 1.240],
    ["M9", 425.600, 5.240],
    ["M9", 425.600, 9.240],
    ["M9", 425.600, 13.240],
    ["M9", 425.600, 17.240],
    ["M9", 425.600, 40.440],
    ["M9", 425.600, 44.440],
    ["M9", 425.600, 48.440],
    ["M9", 425.600, 52.440],
    ["M9", 425.600, 56.440],
    ["M9", 425.600, 79.640],
    ["M9", 425.600, 83.640],
    ["M9", 425.600, 87.640],
    ["M9", 425.600, 91.640],
    ["M9", 425.600, 95.640],
    ["M9", 425.600, 118.840],
    ["M9", 425.600, 122.840],
    ["M9", 425.600, 126.840],
    ["M9", 425.600, 130.840],
    ["M9", 425.600, 134.840],
    ["M9", 475.200, 1.240],
    ["M9", 475.200, 5.240],
    ["M9", 475.200, 9.240],
    ["M9", 475.200, 13.240],
    ["M9", 475.200, 17.240],
    ["M9", 475.200, 40.440],
    ["M9", 475.200, 44.440],
    ["M9", 475.200, 48.440],
    ["M9", 475.200, 52.440],
    ["M9", 475.200, 56.440],
    ["M9", 475.200, 79.640],
    ["M9", 475.200, 83.640],
    ["M9", 475.200, 87.640],
    ["M9", 475.200, 91.640],
    ["M9", 475.200, 95.640],
    ["M9", 475.200, 118.840],
    ["M9", 475.200, 122.840],
    ["M9", 475.200, 126.840],
    ["M9", 475.200, 130.840],
    ["M9", 475.200, 134.840],
]

# SPEED GRADE
# Release 3.0 runs the core clock at 667 ps (1.5 GHz). The limits keep
# 709 ps as the longest period allowed; this goal holds the level to 3.0's.
[[goal]]
figure = "period_ns"
max = 0.667
