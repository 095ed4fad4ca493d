# Segura-TQ lane: sign-off configuration of the flat macro
include = "signoff/segura_tq.limits.toml"
design = "design.json"

[files]
synth = "build/segura_tq/synth.v"
def = "build/segura_tq/final.def"
gds = "build/segura_tq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/segura_tq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segura_tq_shift.sdc"]

# our own behavioural models, with the macros' real pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis; functional mode holds scan_en and test_mode low"

[power]
workload = "test=workload"

# Scan ports carry no functional traffic; in func mode they get the same
# budget as the other core-clock ports so that no endpoint is left free.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
