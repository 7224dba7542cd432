# ============================================================================
#  ink_compositor.toml   Sign-off configuration of the compositor
# ============================================================================

include = "signoff/ink_compositor.limits.toml"
design  = "design.json"
patience = 4

# The flow's folder, which -D flow=... can point elsewhere
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------
# The shipped models are missing, have other ports or OR the write data into
# the word, so the project's own models stand in.

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------
# Each mode file sources the shared constraints beside it.

[[mode]]
name = "func120"
sdc  = ["constraints/func120.sdc"]

[[mode]]
name = "func60"
sdc  = ["constraints/func60.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------------
# The functional entries name func120 and func60. In shift the registers
# of every domain run on scan_clk through the test muxes, with scan_en left
# free, so their data inputs stay timed; the glitch-free pixel mux stands
# ahead of the pixel test mux and runs on pix_hi and pix_lo there with no
# case analysis on its select or enables. The shift entries come first in
# shift and name each crossing's source and first stage. The pixel mux's
# first flops also gate the other side's request, which the synchroniser
# scheme does not allow, so its shift entries are of the scheme "other",
# which sign-off takes on the reason and prints as not verified.

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.reset_meta"]
modes  = ["shift"]
reason = "in shift the core reset synchronizer runs on scan_clk through the core test mux, and the core reset input, asynchronous to it, reaches only the first stage's data input; test_mode holds the synchronized reset inactive, so it reaches no other register"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
to     = ["u_pixel_reset_sync.reset_meta"]
modes  = ["shift"]
reason = "in shift the pixel reset synchronizer runs on scan_clk through the pixel test mux, and the pixel reset input, asynchronous to it, reaches only the first stage's data input; test_mode holds the synchronized reset inactive, so it reaches no other register"

[[crossing]]
scheme = "other"
from   = ["u_pixel_mux.u_meta_b", "u_pixel_mux.u_enable_b", "pix_sel_lo"]
to     = ["u_pixel_mux.u_meta_a"]
modes  = ["shift"]
reason = "in shift the glitch-free pixel mux runs on pix_hi and pix_lo as in function, with no case analysis on its select: side A's falling-edge synchronizer u_meta_a, u_enable_a on pix_hi takes the select gated by side B's first flop and enable, so enable A rises only after enable B has fallen; u_meta_a also gates side B's request, which only side B's own synchronizer u_meta_b takes, so the structure is the two-flop synchronizer's with that cross-coupling, which a synchroniser entry does not allow"

[[crossing]]
scheme = "other"
from   = ["u_pixel_mux.u_meta_a", "u_pixel_mux.u_enable_a", "pix_sel_lo"]
to     = ["u_pixel_mux.u_meta_b"]
modes  = ["shift"]
reason = "in shift the glitch-free pixel mux runs on pix_hi and pix_lo as in function, with no case analysis on its select: side B's falling-edge synchronizer u_meta_b, u_enable_b on pix_lo takes the select gated by side A's first flop and enable, so enable B rises only after enable A has fallen; u_meta_b also gates side A's request, which only side A's own synchronizer u_meta_a takes, so the structure is the two-flop synchronizer's with that cross-coupling, which a synchroniser entry does not allow"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.reset_meta"]
modes  = ["func120", "func60"]
reason = "core reset input, asserted and released at any time, taken by the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
to     = ["u_pixel_reset_sync.reset_meta"]
modes  = ["func120", "func60"]
reason = "pixel reset input, asserted and released at any time, taken by the pixel domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset_out", "u_pixel_reset_sync.reset_out", "u_palette_bus_to_pixel.src_reset_late_n"]
to     = ["u_core_ok_*.sync_meta", "u_pixel_ok_*.sync_meta", "u_bus_ok_*.sync_meta"]
modes  = ["func120", "func60"]
reason = "each domain's reset reaches the other two through two-flop synchronizers, which clear the handshakes at both ends; synthesis merges the bus reset register bus_reset_q into the palette handshake's src_reset_late_n, an equal register"

[[crossing]]
scheme = "synchroniser"
from   = ["pix_sel_lo", "u_pixel_mux.u_meta_a", "u_pixel_mux.u_meta_b"]
to     = ["u_pixel_mux.u_meta_a", "u_pixel_mux.u_meta_b"]
gated_by = ["pix_sel_lo", "u_pixel_mux.u_meta_a", "u_pixel_mux.u_meta_b"]
modes  = ["func120", "func60"]
reason = "glitch-free pixel clock mux: each side's falling-edge synchronizer takes the select, gated by the first flop of the other side so that one enable rises only after the other has fallen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lines.gray_q"]
to     = ["u_line_gray_sync.sync_meta"]
modes  = ["func120", "func60"]
reason = "free-running Gray count of lines, of which one bit changes a line; the 700 ps bound keeps the bits within one core period as sampled"

[[crossing]]
scheme = "synchroniser"
from   = ["pool_event", "u_tiles.online"]
to     = ["u_status_sync.sync_meta"]
modes  = ["func120", "func60"]
reason = "store online level, and the pool event toggle, which moves again only once the bus side's sample of it has come back, so the bus side sees every move; both read by the bus side only after synchronization"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.pool_seen_q"]
to     = ["u_pool_seen_sync.sync_meta"]
modes  = ["func120", "func60"]
reason = "pool event acknowledge, the bus side's last sample of the toggle, which the core compares with the toggle before it moves it again"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_q"]
to     = ["u_blend_sync.sync_meta"]
modes  = ["func120", "func60"]
reason = "blend enable level, sampled by the pixel domain at each frame start"

[[crossing]]
scheme = "synchroniser"
from   = ["u_*.req_toggle", "u_*.ack_toggle"]
to     = ["u_*.u_req_sync.sync_meta", "u_*.u_ack_sync.sync_meta"]
modes  = ["func120", "func60"]
reason = "request and acknowledge toggles of the handshakes between the core, bus and pixel domains"

[[crossing]]
scheme = "qualified"
from   = ["u_*.held_data", "u_cmd_bus_to_core.held_back"]
modes  = ["func120", "func60"]
reason = "held data of the handshakes, which changes only with its toggle and is loaded on the far side once that toggle has been synchronized"

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow, and functional operation holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
#  Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every access is taken as a 32-bit word at haddr[11:2], bursts and protection are not used, and only htrans[1] separates a transfer from IDLE and BUSY (interface specification, sections 1 and 5.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field in bits 31 and 30 (the palette's RGB is [29:0]), so writes ignore them"
