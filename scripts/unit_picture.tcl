# ============================================================================
# unit_picture.tcl
# Placed lane by unit, without the power grid
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Units by highlight group
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set units {u_store u_matcher u_aet u_filter u_renderer u_intake u_ctrl u_pix_port}
set group 0
foreach unit $units {
    select -type Inst -name "${unit}.*" -highlight $group
    puts "highlight group $group: $unit"
    incr group
}

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
save_image -resolution $resolution $::env(IMAGE_PNG)
