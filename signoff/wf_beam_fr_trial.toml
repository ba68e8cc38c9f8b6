include = "signoff/wf_beam_fr.limits.toml"
design = "designs/wf_beam_fr_trial.json"

# A study of the same layout, such as the fill bound, names its own DEF with -D layout_def=PATH
[vars]
layout_def = "build/fr/trial/wf_beam/final/wf_beam.def"

[files]
synth = "build/fr/trial/wf_beam/synth/wf_beam.v"
def = "$layout_def"
gds = "build/fr/trial/wf_beam/final/wf_beam.gds"

# The trial starts from release 2.1's routed layout
[frozen]
start = "build/fr/wf_beam/final/wf_beam.def"
keep = ["base_layers", "pins", "outline"]
reason = "the trial is a metal-only ECO, which reconnects spare cells placed with release 2.1 and reroutes the touched nets alone"

[[mode]]
name = "func"
sdc = ["constraints/wf_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wf_beam_shift.sdc"]

# Partition port budgets, as the partition constraints derive them
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw asynchronous core reset, released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer, and the tester holds the reset steady while it shifts"
