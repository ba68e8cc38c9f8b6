include = "signoff/rize_wf_fr.limits.toml"
design = "designs/rize_wf_fr.json"
patience = 3

# A study of the same layout, such as the fill bound, names its own DEF with -D layout_def=PATH
[vars]
layout_def = "build/fr/rize_wf/final/rize_wf.def"

[files]
synth = "build/fr/rize_wf/synth/rize_wf.v"
def = "$layout_def"
gds = "build/fr/rize_wf/final/rize_wf.gds"

[[mode]]
name = "func"
sdc = ["constraints/rize_wf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rize_wf_shift.sdc"]

# Ports that the specification's budgets leave open: clocks, resets, scan pins in functional
# mode and functional pins in shift mode, at the tightest of the interface budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "wf_beam"
lef = "build/fr/wf_beam/views/wf_beam.lef"
gds = "build/fr/wf_beam/final/wf_beam.gds"
lib = { slow = "build/fr/wf_beam/views/wf_beam_slow.lib", typical = "build/fr/wf_beam/views/wf_beam_typ.lib", fast = "build/fr/wf_beam/views/wf_beam_fast.lib" }
# The derivative partition's own sign-off run
report = "build/fr/signoff/wf_beam/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_beam*.rst_core_n"]
modes = ["func"]
reason = "each partition takes the raw core reset into its own reset synchronizer, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw asynchronous core reset into the top's reset synchronizers and the core-reset level in clk_fabric"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_cfg_xfer.u_fabric_level.capture"]
modes = ["func"]
reason = "HRESETn reaches clk_core only through the capture flop of the fabric-reset level"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = [
  "u_ahb_regs.*", "u_cfg_xfer.request", "u_cfg_xfer.pending", "u_cfg_xfer.engine",
  "u_cfg_xfer.held_index", "u_cfg_xfer.held_data", "u_cfg_xfer.run_fabric",
  "u_cfg_xfer.settle_fabric", "u_cfg_xfer.settle_core_reset", "u_cfg_xfer.core_in_reset_last",
  "u_cfg_xfer.marker_seen", "u_cfg_xfer.marker_change", "u_cfg_xfer.beam_order_seen",
  "u_cfg_xfer.beam_order_change", "u_cfg_xfer.u_ack_sync.*", "u_cfg_xfer.u_idle_sync.*",
  "u_cfg_xfer.u_marker_sync.*", "u_cfg_xfer.u_beam_order_sync.*", "u_cfg_xfer.u_core_level.*",
  "spare_*_dff_clk_fabric_*"
]
modes = ["func"]
reason = "HRESETn is asserted asynchronously and released on clk_fabric by the system, as AHB-Lite requires, so the register block, the fabric side of the configuration transfer and the clk_fabric spare flops take it directly and the constraints time its release against clk_fabric"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

# CLOCK DOMAINS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.run_fabric", "u_cfg_xfer.request", "u_cfg_xfer.ack", "u_cfg_xfer.core_idle"]
reason = "enable level, request and acknowledge of the transfer handshake, and the core idle level, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dist.marker_toggle", "u_dist.beam_order_toggle"]
reason = "error events cross as toggles, one synchronizer for each kind"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.held_index", "u_cfg_xfer.held_data"]
reason = "index and data are held by the fabric side while the request is up, and the core takes them only on the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike, since every register access is a single word, so only htrans[1] is decoded"

# The die is over 12 mm2, and the kit's extra rules run on one core. The command leaves them out of
# any design of over 10,000 cells, at a release as well, so they are not run at either level.
[decks]
extra_rules = false
