include = "signoff/fsd_top.common.toml"
name = "fsd_top_eco"
design = "designs/fsd_top_eco.json"

[files]
synth = "build/top/synth/fsd_top.v"
def = "build/eco/top/final/fsd_top.def"
gds = "build/eco/top/final/fsd_top.gds"

# the raised clock of the ECO revision
[[mode]]
name = "func"
sdc = ["constraints/fsd_top.sdc"]
vars = { CLK_PERIOD = "877" }

[[mode]]
name = "shift"
sdc = ["constraints/fsd_top.sdc"]

# the engine master after its own ECO, the same in all six places
[[macro]]
name = "fsd_engine"
lef = "build/eco/engine/views/fsd_engine.lef"
gds = "build/eco/engine/final/fsd_engine.gds"
lib = { slow = "build/eco/engine/views/fsd_engine_slow.lib", typical = "build/eco/engine/views/fsd_engine_typical.lib", fast = "build/eco/engine/views/fsd_engine_fast.lib" }
report = "build/signoff/fsd_engine_eco/report.json"

[[goal]]
figure = "period_ns"
max = 0.877

# six engines at 1.14 GHz, the requirements' 570 Mtones/s for eight scaled
[[goal]]
figure = "bench_mtones_per_s"
min = 427.5

# RTL, clock tree, macros, pins, outline and the M8 and M9 power grid of the
# 1.10 GHz layout stay
[frozen]
start = "build/top/finish/fsd_top.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the timing ECO may only resize, swap Vt, buffer and move cells"
