# Implementation settings shared by every release: macros, modes, scan, port budgets in shift and crossings. The
# taps of releases 1.0 to 2.1 stand in mvr_taps.toml, the derivative's in mvr5.toml.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# scan ports: a quarter of their chain clock's period, in and out
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "test_mode"
input_pct = [0, 25]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "layer_*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "view_ready*"
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "view_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.buffer_in_use", "u_control.load_request", "u_control.load_taken", "u_control.status_acknowledge", "u_control.table_acknowledge", "u_ring.commit_pending", "u_ring.load_acknowledge", "u_ring.settings_made", "u_ring.status_request", "u_ring.u_queue.table_request", "u_writer.frame_starting", "u_writer.line_request", "u_writer.video_idle"]
reason = "request and acknowledge levels of the four-phase handshakes, the load-taken level read two ring cycles after the load request falls, the frame-start level held two video cycles, and the commit-pending, settings-made and video-idle levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.sync"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["vid_rst_n"]
to = ["u_vid_reset.meta", "u_vid_reset.sync"]
reason = "video reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.sync"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_frame_count", "u_control.snapshot_overrun_count"]
to = ["u_ring.u_counters.q"]
reason = "counter snapshot, held from the status acknowledge until the request falls; the ring loads it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_queue.entry[*].u_entry.q"]
to = ["u_control.table_write_address", "u_control.table_write_background", "u_control.table_write_data", "u_control.table_write_foreground"]
reason = "table queue head, held while the table request is up; the core loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_writer.line_first", "u_writer.line_repeat"]
to = ["u_control.accepted_first", "u_control.accepted_repeat"]
reason = "line flags, held from the line request until buffer in use is seen; the core takes them on its synchronized request"
