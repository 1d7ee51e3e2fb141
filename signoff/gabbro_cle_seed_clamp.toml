include = "signoff/gabbro_cle.limits.toml"
design = "eco/seed_clamp/design.json"

[files]
synth = "build/eco/seed_clamp/synth/gabbro_cle.synth.v"
def = "build/eco/seed_clamp/final/gabbro_cle.def"
gds = "build/eco/seed_clamp/final/gabbro_cle.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/gabbro_cle.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/gabbro_cle.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/gabbro_cle.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL declares their ports with scan_out tied to 0"

[[crossing]]
scheme = "synchroniser"
from = ["train_rate_hi"]
reason = "the rate select is asynchronous and is synchronized once, into clk_lo, by the mux controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_hi", "u_clock_mux.gate_hi", "u_clock_mux.mux_started", "u_clock_mux.rate_hi", "u_clock_mux.switch_pending", "u_estimate_ctrl.core_quiet", "u_estimate_ctrl.core_ready", "u_estimate_ctrl.u_results.fetch_ack", "u_estimate_ctrl.u_settings.settings_ack", "u_estimate_ctrl.u_settings.settings_pending", "u_regs.fetch_request", "u_regs.settings_request"]
reason = "mux controller states and the levels of the settings and result handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_clock_mux.u_rst_sync.stage"]
reason = "rst_n is asynchronous: it asserts the core reset synchronizer at once and reaches the mux controller through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
reason = "ring_rst_n is asynchronous and released through the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_mux.u_rst_sync.stage[1]"]
reason = "the mux controller's synchronized reset is synchronized again into clk_hi for the high-rate chain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.settings_transfer"]
to = ["u_estimate_ctrl.u_settings.avg_periods_m1", "u_estimate_ctrl.u_settings.lock_thresh", "u_estimate_ctrl.u_settings.lock_timeout", "u_estimate_ctrl.u_settings.lol_thresh", "u_estimate_ctrl.u_settings.staged"]
reason = "the settings copy is held by the ring domain from its request until the acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.fetch_index"]
to = ["u_estimate_ctrl.u_results.group", "u_estimate_ctrl.u_results.word_select"]
reason = "the fetch index is held by the ring domain from its request until the acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_estimate_ctrl.u_results.fetch_word"]
to = ["u_regs.result_data"]
reason = "the fetched word is held by the core from its acknowledge until the request falls, and taken on the synchronized acknowledge"

[frozen]
start = "build/final/gabbro_cle.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed database; the 72 cells under except are the old seed cone's gates, which drive nothing once the 39 changed registers take the new cone (build/eco/seed_clamp/edits.json lists them)"
except = [
  "_076218_", "_076219_", "_076220_", "_076221_", "_076222_", "_076223_", "_076226_", "_076227_",
  "_076229_", "_076230_", "_076233_", "_076234_", "_076235_", "_076236_", "_076237_", "_076240_",
  "_076241_", "_076242_", "_076244_", "_076245_", "_076248_", "_076249_", "_076252_", "_076253_",
  "_076254_", "_076255_", "_076256_", "_076259_", "_076260_", "_076261_", "_076262_", "_076263_",
  "_087899_", "_087900_", "_087901_", "_087902_", "_088201_", "_088202_", "_088203_", "_093977_",
  "_093978_", "_093979_", "_093980_", "_093981_", "_093982_", "_093983_", "_093984_", "_093985_",
  "_093986_", "_093987_", "_094227_", "_094228_", "_094229_", "_094230_", "_094231_", "_096710_",
  "_096711_", "_096712_", "_096713_", "_096714_", "_096715_", "_096716_", "_096717_", "_096718_",
  "_096719_", "_096738_", "_096778_", "_096790_", "_096791_", "_096792_", "_096793_", "_096794_",
]

# the ECO's own targets, bounded from the netlist comparison (build/eco/seed_clamp/edits.json)
[[goal]]
figure = "cells_added"
max = 100
# the comparison's 90 gates of the new cone, and up to 10 repair or hold buffers on its nets

[[goal]]
figure = "cells_removed"
max = 72
# exactly the 72 gates of the old cone that drive nothing once the end points move

[[goal]]
figure = "cells_resized"
max = 0
# release cells are dont_touch during the ECO's repair

[[goal]]
figure = "cells_moved"
max = 0
# release cells are locked while the new cells are legalized

[[goal]]
figure = "nets_rerouted"
max = 285
# 272 from the comparison (90 nets of new gates, 72 that go with the removed gates, 110 that gain or
# lose a pin), and neighbours whose wires the detailed router moves to make way (5 in eco-1)

[[fault]]
patch = "eco/seed_clamp/faults/release_clamp.patch"
build = "make eco-src"
fails = "bench"
