# ==============================================================================
# odell_dsq.toml    odell-dsq sign-off configuration
# ==============================================================================

include = ["signoff/odell_dsq.limits.toml", "signoff/odell_dsq.sources.toml"]

[files]
synth = "build/odell_dsq/1_synth.v"
odb   = "build/odell_dsq/6_final.odb"
gds   = "build/odell_dsq/6_final.gds"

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
stage  = "layout"
reason = "synthesis leaves SE and SI of the scan flops open, the floorplan joins SE to scan_en, and the chains from scan_in to scan_out are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another, open while that tree's clock is low"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "dsq_clkgen"
reason = "the DCLK and ACLK flops are written with blocking assignments so that the divided edges fall in the CK time step, as the balanced trees place them; read as ordinary flops they switch after the CK-domain updates and every DCLK and ACLK register samples one CK late"
