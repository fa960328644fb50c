# ==============================================================================
# odell_dsq.toml    odell-dsq sign-off configuration
# ==============================================================================

include = ["signoff/odell_dsq.limits.toml", "signoff/odell_dsq.sources.toml"]

# The build folder of the block under judgement. Another folder of the same
# flow (a variant built with OUT_DIR=...) is judged with -D flow=FOLDER.
[vars]
flow = "build/odell_dsq"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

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

[[crossing]]
scheme = "reset"
from   = ["u_ch*.u_refresh.entry_level_reg", "u_rstgen.ck_retime2_reg"]
modes  = ["func"]
reason = "the self-refresh level and the CK reset clear the ROSC-side synchronizer asynchronously, and that synchronizer is a reset synchronizer (first stage tied high), so the release at SRE is taken up two ROSC edges later"

[[crossing]]
scheme = "static"
from   = ["u_ch*.srfint[*]_reg"]
to     = ["u_ch*.u_refresh.interval_count[*]_reg", "u_ch*.u_refresh.toggle_reg"]
modes  = ["func"]
reason = "SRFINT changes only by an MRW, which is legal only outside self-refresh, and the ROSC timer reads it only while the active level is set, which rises two ROSC edges after SRE"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["scan_retime_*"]
modes  = ["func"]
reason = "in the functional mode scan_en is 0, so each scan-in retiming flop drives only the SI pin of its chain's first flop, which a scan flop does not read while SE is low; scan_in carries no functional data, and it is static outside test, bounded at one CK period with no hold check (doc/integration.rst, section 3)"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "synthesis ties SE and SI of the scan flops low, the floorplan joins SE to scan_en, the chains from scan_in to scan_out are stitched after global placement and reordered by clock-tree leaf after the trees are built, and each chain starts with a falling-edge flop (scan_retime_N) that retimes scan_in"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another, open while that tree's clock is low"

[[allow]]
what   = "latch"
names  = ["*u_ck_latch*"]
reason = "CK crossing latches, open while CK is low and closed at its rising edge, so that a DCLK, ACLK or SRAM capture on a CK edge takes the value from before that edge in zero-delay simulation as in silicon; each sits at the capturing end, so that its path borrows through it and keeps one CK less the latch delay"
