# ============================================================================
# layout_picture.tcl : PNG picture of a placed or routed database
# ============================================================================

# NSD_DB names the database and NSD_PICTURE the PNG to write.
read_db $::env(NSD_DB)

set height     [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 900.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(NSD_PICTURE)
