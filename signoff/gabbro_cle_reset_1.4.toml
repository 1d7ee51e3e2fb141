include = "signoff/gabbro_cle.limits.toml"
design = "eco/reset_mend/design_1.4.json"

[files]
synth = "build/reset_mend/1.4/synth/gabbro_cle.synth.v"
def = "build/reset_mend/1.4/final/gabbro_cle.def"
gds = "build/reset_mend/1.4/final/gabbro_cle.gds"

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
from = ["u_clock_mux.enable_hi", "u_clock_mux.gate_hi", "u_clock_mux.mux_started", "u_clock_mux.rate_hi", "u_clock_mux.switch_pending", "u_core_reset.stage[2]", "u_estimate_ctrl.core_quiet", "u_estimate_ctrl.u_results.fetch_ack", "u_estimate_ctrl.u_settings.settings_ack", "u_estimate_ctrl.u_settings.settings_pending", "u_regs.fetch_request", "u_regs.settings_request"]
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
start = "build/spares/final/gabbro_cle.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4.2 is a new layout of release 1.4's function with the reset mends, with spare cells, in release 1.3's footprint, so that the top takes it where release 1.4 stood; the macros stand where they stand in release 1.1, which the project's floorplan check compares"

[[fault]]
patch = "eco/seed_clamp/faults/release_clamp.patch"
build = "make mend-flags-src"
fails = "bench"

[[fault]]
patch = "eco/reset_mend/faults/release_1_3_logic_1_4.patch"
build = "make mend-flags-src"
fails = "bench"

[[fault]]
patch = "eco/reset_mend/faults/mux_stops_1_4.patch"
build = "make mend-flags-src"
fails = "bench"

[[fault]]
patch = "eco/reset_mend/faults/fetch_forced_1_4.patch"
build = "make mend-flags-src"
fails = "bench"

[[fault]]
patch = "eco/reset_mend/faults/status_cleared_1_4.patch"
build = "make mend-flags-src"
fails = "bench"
