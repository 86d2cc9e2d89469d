include = "signoff/fsd_top.limits.toml"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[sim]
models = ["rtl/models/ICGx1_ASAP7_75t_R.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# stream and apb ports in shift mode, at the func shares
[[timing.port]]
name = "s_rld_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_rxv_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_llr_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test ports
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"

# clocks and asynchronous resets
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# unused interface bits
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[3]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB protection is ignored, no register has a byte 3, and the register fields leave these write-data bits reserved (the interface's register table)"

# resets, one synchronizer each
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.stage"]
modes = ["func", "shift"]
reason = "core reset pin, synchronized for assertion and release in the clk domain; shift mode sees it too, since scan_en is timed there"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_sync.stage"]
modes = ["func", "shift"]
reason = "apb reset pin, synchronized for assertion and release in the pclk domain; shift mode sees it too, since scan_en is timed there"

# four-phase handshakes and the two status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_ack", "u_apb_regs.cfg_busy_level", "u_apb_regs.cfg_request", "u_apb_regs.core_ready", "u_apb_regs.status_ack", "u_apb_regs.status_request"]
reason = "request and acknowledge of the configuration and status handshakes, and the core-ready and configuration-busy levels, each through a two-flop synchronizer"

# data held stable from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_snapshot"]
to = ["u_apb_regs.cfg_clip", "u_apb_regs.cfg_mod", "u_apb_regs.cfg_scale"]
reason = "the configuration snapshot is held from the request until the acknowledge, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_snapshot"]
to = ["u_apb_regs.cfg_busy_level", "u_apb_regs.cfg_pending", "u_apb_regs.err_q"]
reason = "the status snapshot is held from the request until the acknowledge, and the register block loads it only on the synchronized request"

# scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry data only in shift mode, which times them at 10 ns; in functional mode scan_en holds every scan mux on its functional input"

# flip-chip bumps, 12 x 6 on a 54 um pitch, VDD and VSS alternating, four feed points a pad (scripts/bump_sources.py)
[power]
sources.VDD = [["M9", 19.280, 17.184], ["M9", 19.280, 21.184], ["M9", 19.280, 25.184], ["M9", 19.280, 29.184], ["M9", 127.280, 17.184], ["M9", 127.280, 21.184], ["M9", 127.280, 25.184], ["M9", 127.280, 29.184], ["M9", 235.280, 17.184], ["M9", 235.280, 21.184], ["M9", 235.280, 25.184], ["M9", 235.280, 29.184], ["M9", 343.280, 17.184], ["M9", 343.280, 21.184], ["M9", 343.280, 25.184], ["M9", 343.280, 29.184], ["M9", 451.280, 17.184], ["M9", 451.280, 21.184], ["M9", 451.280, 25.184], ["M9", 451.280, 29.184], ["M9", 559.280, 17.184], ["M9", 559.280, 21.184], ["M9", 559.280, 25.184], ["M9", 559.280, 29.184], ["M9", 73.280, 71.184], ["M9", 73.280, 75.184], ["M9", 73.280, 79.184], ["M9", 73.280, 83.184], ["M9", 181.280, 71.184], ["M9", 181.280, 75.184], ["M9", 181.280, 79.184], ["M9", 181.280, 83.184], ["M9", 289.280, 71.184], ["M9", 289.280, 75.184], ["M9", 289.280, 79.184], ["M9", 289.280, 83.184], ["M9", 397.280, 71.184], ["M9", 397.280, 75.184], ["M9", 397.280, 79.184], ["M9", 397.280, 83.184], ["M9", 505.280, 71.184], ["M9", 505.280, 75.184], ["M9", 505.280, 79.184], ["M9", 505.280, 83.184], ["M9", 613.280, 71.184], ["M9", 613.280, 75.184], ["M9", 613.280, 79.184], ["M9", 613.280, 83.184], ["M9", 19.280, 125.184], ["M9", 19.280, 129.184], ["M9", 19.280, 133.184], ["M9", 19.280, 137.184], ["M9", 127.280, 125.184], ["M9", 127.280, 129.184], ["M9", 127.280, 133.184], ["M9", 127.280, 137.184], ["M9", 235.280, 125.184], ["M9", 235.280, 129.184], ["M9", 235.280, 133.184], ["M9", 235.280, 137.184], ["M9", 343.280, 125.184], ["M9", 343.280, 129.184], ["M9", 343.280, 133.184], ["M9", 343.280, 137.184], ["M9", 451.280, 125.184], ["M9", 451.280, 129.184], ["M9", 451.280, 133.184], ["M9", 451.280, 137.184], ["M9", 559.280, 125.184], ["M9", 559.280, 129.184], ["M9", 559.280, 133.184], ["M9", 559.280, 137.184], ["M9", 73.280, 179.184], ["M9", 73.280, 183.184], ["M9", 73.280, 187.184], ["M9", 73.280, 191.184], ["M9", 181.280, 179.184], ["M9", 181.280, 183.184], ["M9", 181.280, 187.184], ["M9", 181.280, 191.184], ["M9", 289.280, 179.184], ["M9", 289.280, 183.184], ["M9", 289.280, 187.184], ["M9", 289.280, 191.184], ["M9", 397.280, 179.184], ["M9", 397.280, 183.184], ["M9", 397.280, 187.184], ["M9", 397.280, 191.184], ["M9", 505.280, 179.184], ["M9", 505.280, 183.184], ["M9", 505.280, 187.184], ["M9", 505.280, 191.184], ["M9", 613.280, 179.184], ["M9", 613.280, 183.184], ["M9", 613.280, 187.184], ["M9", 613.280, 191.184], ["M9", 19.280, 233.184], ["M9", 19.280, 237.184], ["M9", 19.280, 241.184], ["M9", 19.280, 245.184], ["M9", 127.280, 233.184], ["M9", 127.280, 237.184], ["M9", 127.280, 241.184], ["M9", 127.280, 245.184], ["M9", 235.280, 233.184], ["M9", 235.280, 237.184], ["M9", 235.280, 241.184], ["M9", 235.280, 245.184], ["M9", 343.280, 233.184], ["M9", 343.280, 237.184], ["M9", 343.280, 241.184], ["M9", 343.280, 245.184], ["M9", 451.280, 233.184], ["M9", 451.280, 237.184], ["M9", 451.280, 241.184], ["M9", 451.280, 245.184], ["M9", 559.280, 233.184], ["M9", 559.280, 237.184], ["M9", 559.280, 241.184], ["M9", 559.280, 245.184], ["M9", 73.280, 287.184], ["M9", 73.280, 291.184], ["M9", 73.280, 295.184], ["M9", 73.280, 299.184], ["M9", 181.280, 287.184], ["M9", 181.280, 291.184], ["M9", 181.280, 295.184], ["M9", 181.280, 299.184], ["M9", 289.280, 287.184], ["M9", 289.280, 291.184], ["M9", 289.280, 295.184], ["M9", 289.280, 299.184], ["M9", 397.280, 287.184], ["M9", 397.280, 291.184], ["M9", 397.280, 295.184], ["M9", 397.280, 299.184], ["M9", 505.280, 287.184], ["M9", 505.280, 291.184], ["M9", 505.280, 295.184], ["M9", 505.280, 299.184], ["M9", 613.280, 287.184], ["M9", 613.280, 291.184], ["M9", 613.280, 295.184], ["M9", 613.280, 299.184]]
sources.VSS = [["M9", 67.880, 17.184], ["M9", 67.880, 21.184], ["M9", 67.880, 25.184], ["M9", 67.880, 29.184], ["M9", 175.880, 17.184], ["M9", 175.880, 21.184], ["M9", 175.880, 25.184], ["M9", 175.880, 29.184], ["M9", 283.880, 17.184], ["M9", 283.880, 21.184], ["M9", 283.880, 25.184], ["M9", 283.880, 29.184], ["M9", 391.880, 17.184], ["M9", 391.880, 21.184], ["M9", 391.880, 25.184], ["M9", 391.880, 29.184], ["M9", 499.880, 17.184], ["M9", 499.880, 21.184], ["M9", 499.880, 25.184], ["M9", 499.880, 29.184], ["M9", 607.880, 17.184], ["M9", 607.880, 21.184], ["M9", 607.880, 25.184], ["M9", 607.880, 29.184], ["M9", 13.880, 71.184], ["M9", 13.880, 75.184], ["M9", 13.880, 79.184], ["M9", 13.880, 83.184], ["M9", 121.880, 71.184], ["M9", 121.880, 75.184], ["M9", 121.880, 79.184], ["M9", 121.880, 83.184], ["M9", 229.880, 71.184], ["M9", 229.880, 75.184], ["M9", 229.880, 79.184], ["M9", 229.880, 83.184], ["M9", 337.880, 71.184], ["M9", 337.880, 75.184], ["M9", 337.880, 79.184], ["M9", 337.880, 83.184], ["M9", 445.880, 71.184], ["M9", 445.880, 75.184], ["M9", 445.880, 79.184], ["M9", 445.880, 83.184], ["M9", 553.880, 71.184], ["M9", 553.880, 75.184], ["M9", 553.880, 79.184], ["M9", 553.880, 83.184], ["M9", 67.880, 125.184], ["M9", 67.880, 129.184], ["M9", 67.880, 133.184], ["M9", 67.880, 137.184], ["M9", 175.880, 125.184], ["M9", 175.880, 129.184], ["M9", 175.880, 133.184], ["M9", 175.880, 137.184], ["M9", 283.880, 125.184], ["M9", 283.880, 129.184], ["M9", 283.880, 133.184], ["M9", 283.880, 137.184], ["M9", 391.880, 125.184], ["M9", 391.880, 129.184], ["M9", 391.880, 133.184], ["M9", 391.880, 137.184], ["M9", 499.880, 125.184], ["M9", 499.880, 129.184], ["M9", 499.880, 133.184], ["M9", 499.880, 137.184], ["M9", 607.880, 125.184], ["M9", 607.880, 129.184], ["M9", 607.880, 133.184], ["M9", 607.880, 137.184], ["M9", 13.880, 179.184], ["M9", 13.880, 183.184], ["M9", 13.880, 187.184], ["M9", 13.880, 191.184], ["M9", 121.880, 179.184], ["M9", 121.880, 183.184], ["M9", 121.880, 187.184], ["M9", 121.880, 191.184], ["M9", 229.880, 179.184], ["M9", 229.880, 183.184], ["M9", 229.880, 187.184], ["M9", 229.880, 191.184], ["M9", 337.880, 179.184], ["M9", 337.880, 183.184], ["M9", 337.880, 187.184], ["M9", 337.880, 191.184], ["M9", 445.880, 179.184], ["M9", 445.880, 183.184], ["M9", 445.880, 187.184], ["M9", 445.880, 191.184], ["M9", 553.880, 179.184], ["M9", 553.880, 183.184], ["M9", 553.880, 187.184], ["M9", 553.880, 191.184], ["M9", 67.880, 233.184], ["M9", 67.880, 237.184], ["M9", 67.880, 241.184], ["M9", 67.880, 245.184], ["M9", 175.880, 233.184], ["M9", 175.880, 237.184], ["M9", 175.880, 241.184], ["M9", 175.880, 245.184], ["M9", 283.880, 233.184], ["M9", 283.880, 237.184], ["M9", 283.880, 241.184], ["M9", 283.880, 245.184], ["M9", 391.880, 233.184], ["M9", 391.880, 237.184], ["M9", 391.880, 241.184], ["M9", 391.880, 245.184], ["M9", 499.880, 233.184], ["M9", 499.880, 237.184], ["M9", 499.880, 241.184], ["M9", 499.880, 245.184], ["M9", 607.880, 233.184], ["M9", 607.880, 237.184], ["M9", 607.880, 241.184], ["M9", 607.880, 245.184], ["M9", 13.880, 287.184], ["M9", 13.880, 291.184], ["M9", 13.880, 295.184], ["M9", 13.880, 299.184], ["M9", 121.880, 287.184], ["M9", 121.880, 291.184], ["M9", 121.880, 295.184], ["M9", 121.880, 299.184], ["M9", 229.880, 287.184], ["M9", 229.880, 291.184], ["M9", 229.880, 295.184], ["M9", 229.880, 299.184], ["M9", 337.880, 287.184], ["M9", 337.880, 291.184], ["M9", 337.880, 295.184], ["M9", 337.880, 299.184], ["M9", 445.880, 287.184], ["M9", 445.880, 291.184], ["M9", 445.880, 295.184], ["M9", 445.880, 299.184], ["M9", 553.880, 287.184], ["M9", 553.880, 291.184], ["M9", 553.880, 295.184], ["M9", 553.880, 299.184]]
