include = "signoff/gabbro_cle.limits.toml"
design = "eco/clamp_flags/design.json"

[files]
synth = "build/eco/clamp_flags/synth/gabbro_cle.synth.v"
def = "build/eco/clamp_flags/final/gabbro_cle.def"
gds = "build/eco/clamp_flags/final/gabbro_cle.gds"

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
start = "build/spares/final/gabbro_cle.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c20_sdff_0", "spare_c20_sdff_1", "spare_c22_sdff_0", "spare_c22_sdff_1", "spare_c25_sdff_0"]
reason = "release 1.4 is a metal-only ECO on release 1.3's routed database (eco/clamp_flags/spare_edits.tcl): the new logic is made of spares, and its wires lie on M2 to M5 with the vias V1 to V4 (runs/clamp_flags.rst); layers lists the rest. V1 vias count on M1 here, although the M1 mask keeps every shape. The five spare flip-flops under except are the new registers, which the change hangs on leaf nets of the select unit's gated clock, so they are new sinks of the tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31
# the edit list's 31 nets: 16 new ones and 15 of the release that gain or lose a pin

[[fault]]
patch = "eco/seed_clamp/faults/release_clamp.patch"
build = "make flags-src"
fails = "bench"

[[fault]]
patch = "eco/clamp_flags/faults/release_1_3_logic.patch"
build = "make flags-src"
fails = "bench"
