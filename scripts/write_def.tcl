# ==============================================================================
# write_def.tcl    DEF of a stage's database, for the layout picture
# ==============================================================================

# Run as: DEF_DB=build/odell_dsq/STAGE.odb openroad -no_init -exit scripts/write_def.tcl
# Writes build/odell_dsq/STAGE.def beside the database.

if {![info exists ::env(DEF_DB)] || ![file exists $::env(DEF_DB)]} {
  error "write_def: DEF_DB names no database"
}
read_db $::env(DEF_DB)
write_def [file rootname $::env(DEF_DB)].def
