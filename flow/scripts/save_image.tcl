# ============================================================================
# save_image.tcl
# Layout picture of a placed level
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# About 800 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
save_image -resolution $resolution $::env(IMAGE_PNG)
