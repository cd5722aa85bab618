# DECKS
# The extra rules run on one core and took three hours of signoff-02's run, where they found no marker, so later
# runs leave them out as a release does; the main deck runs in full.
[decks]
extra_rules = false

# MODES
# The speed grade's own constraints. Every other item is the common configuration's, which names the released
# constraints.
[[mode]]
name = "func"
sdc = ["constraints/gcr_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcr_fast/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_handshake.request", "u_host.u_handshake.acknowledge", "u_host.update_toggle", "u_host.video_reset",
        "u_host.u_update_count.source_gray", "u_host.u_field_count.source_gray", "u_host.u_sat_count.source_gray"]
reason = "single-bit controls of the request and acknowledge crossing, the update toggle and the returned video reset indicator; the three counts are Gray-coded from registers and advance one step at a time (Gray Pointers in Signoff, What makes the crossing safe), and the host copies hold while the video reset indicator is set because a reset is a jump (same document, Common mistakes)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_host.u_video_reset_sync.stage", "u_reset_sync.stage"]
reason = "the video reset pin clears the video reset synchronizer and presets the host's video reset indicator, so even a short pulse is seen in both domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_host.host_running"]
reason = "hresetn clears this hclk flop directly and the flop presets the clk-side host reset indicator, so a short host reset is seen and the crossing starts at a register"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_handshake.shadow"]
reason = "held request word: loaded before the request rises and read by the video side only after the synchronized request, so no bit is sampled while it changes (What not to do in RTL, bus tearing, Gray vs binary, Do / don't decision map: handshake with a held register)"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_handshake.result"]
reason = "held result word: loaded before the acknowledge rises and read by the host side only after the synchronized acknowledge (What not to do in RTL, bus tearing, Gray vs binary, Do / don't decision map: handshake with a held register)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave takes single word transfers, so burst type and protection are ignored, and NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone"
