# ============================================================================
# lc3e.toml : sign-off configuration of the encoder
# ============================================================================

# The base database at 115.2 MHz is the variant base and the timing ECO to
# 120 MHz the variant eco (signoff run signoff/lc3e.toml -D variant=eco).
# Each variant file names its design and netlist.
include = ["signoff/lc3e.limits.toml", "signoff/lc3e_$variant.toml"]
name = "lc3e-$variant"

[vars]
variant = "base"

[files]
def = "build/flow/results/ihp-sg13g2/lc3e/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/lc3e/$variant/6_final.gds"

# Kit SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# Crossings between clk_core and clk_link
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_handoff.write_gray", "u_frame_handoff.read_gray",
        "u_frame_handoff.core_request", "u_frame_handoff.core_answer",
        "u_frame_handoff.link_request", "u_frame_handoff.link_answer"]
reason = "Gray-coded queue pointers and the flush handshake levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_handoff.entry"]
to = ["u_stream_out.base", "u_stream_out.buffer", "u_stream_out.bytes", "u_stream_out.info",
      "u_stream_out.status", "u_stream_out.words",
      "u_fbuf_ram0.b_req_addr", "u_fbuf_ram0.b_req_en", "u_fbuf_ram1.b_req_addr", "u_fbuf_ram1.b_req_en"]
reason = "a descriptor is read only after the synchronized write pointer shows it, and stays unchanged until the read pointer passes it"

# Design rules, as the constraints set them
[timing]
max_slew_ns = 1.0

# Decks
# The kit's extra rules take three hours on this die, and their latch-up
# rule LU.a did not finish in over two, so they are left out here as at a
# release of over 10,000 cells. make drc-extra runs them once on a layout.
[decks]
extra_rules = false

# Dropped frames and link-reset flushes, at the ports of the same top
[[extra_bench]]
top = "lc3e_drops_tb"
files = ["tests/drops/lc3e_drops_tb.sv"]
plusargs = ["+test=encoder_drops", "+test=no_gap_after_drop", "+test=flush_during_coding",
            "+test=flush_splits_frame"]
