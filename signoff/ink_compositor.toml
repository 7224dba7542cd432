# ============================================================================
#  ink_compositor.toml   Sign-off configuration of the compositor
# ============================================================================

include = "signoff/ink_compositor.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
