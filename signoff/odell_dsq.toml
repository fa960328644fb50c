# ==============================================================================
# odell_dsq.toml    odell-dsq sign-off configuration
# ==============================================================================

include = "signoff/odell_dsq.limits.toml"

[files]
synth = "build/odell_dsq/1_synth.v"
odb   = "build/odell_dsq/4_place.odb"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["ck_rst_n", "dclk_rst_n", "aclk_rst_n", "rosc_rst_n"]
modes  = ["func"]
reason = "domain resets, asserted asynchronously and released through their own synchronizers"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops replace plain flops in synthesis, and the chains are stitched after placement"
