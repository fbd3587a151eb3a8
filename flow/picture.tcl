# Layout picture

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and signal wires, without the supply mesh that would hide them
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / $::env(PICTURE_PIXELS)}]
gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Misc/Detailed view} visible true" \
    "gui::set_display_controls {Misc/Scale bar} visible true" \
    "save_image -resolution $resolution $::env(PICTURE_FILE)"] "\n"] false
puts "flow: wrote $::env(PICTURE_FILE)"
