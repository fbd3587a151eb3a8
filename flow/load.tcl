# Common start of a layout stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source flow/config/$level.tcl

# Apply trial settings from the command line
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    eval $::env(FLOW_SETTINGS)
}

# Read the views
if {[info exists input_db]} {
    read_db $level_dir/$input_db.odb
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}
set libs $::env(SLOW_LIBS)
if {[info exists ::env(VIEW_LIBS)]} {
    set libs $::env(VIEW_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
if {![info exists input_db]} {
    read_verilog $level_dir/1_synth.v
    link_design $level
}

# Read the constraints
read_sdc $::env(SDC_FILE)

# Set wire values
# Clock nets are taken on M5 because the platform's figure assumes a far more resistive layer.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(DONT_USE_EXCEPT)

# Pad cells for the router where a level asks for it
if {[info exists cell_padding]} {
    set_placement_padding -global -left $cell_padding -right $cell_padding
}

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Save a stage as database and DEF
proc save_stage {name} {
    global level_dir
    write_db $level_dir/$name.odb
    write_def $level_dir/$name.def
    puts "flow: wrote $level_dir/$name.odb and .def"
}
