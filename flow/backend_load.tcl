# Common start of the stages after placement

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source flow/config/$level.tcl
source flow/backend_settings.tcl

# Apply trial settings from the command line
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    eval $::env(FLOW_SETTINGS)
}

# Read the views
# Setup is repaired at the slow corner and hold at both, so the fast libraries are read beside the slow ones.
# A view stage reads one corner alone, because a second corner's clock-to-output would leak into its arcs.
if {[info exists ::env(VIEW_LIBS)]} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
} else {
    define_corners ss ff
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner ff $lib
    }
}
read_db $level_dir/$input_db.odb

# Read the constraints
if {[info exists tree_built] && $tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Set wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
}
set_routing_layers -signal $signal_layers
if {[info exists clock_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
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

# Extract the routed wires, or estimate them from the routing guides where the layout has shorts
# Extraction refuses a layout with shorts. The stage then times estimated wires, says so and writes no SPEF.
proc extract_wires {spef} {
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        puts "flow: no extraction, wires estimated from the routing guides: $message"
        file delete -force $spef
        estimate_parasitics -global_routing
        return 0
    }
    write_spef $spef
    read_spef $spef
    return 1
}

# Read a stage's parasitics, or estimate them where its layout could not be extracted
proc read_wires {spef} {
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        puts "flow: $spef is missing, wires estimated from the routing guides"
        estimate_parasitics -global_routing
    }
}

# Keep the buffer behind each input port through setup repair, where a level asks for it
# Setup repair takes out buffers that it judges not to pay, and a port buffer on a late path is one of them, which
# leaves the port driving logic directly. The buffers are held only while setup is repaired, so they can still be sized
# in the other steps.
proc hold_input_buffers {} {
    global keep_input_buffers
    if {![info exists keep_input_buffers] || !$keep_input_buffers} {
        return {}
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        set lib_cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
        if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} continue
        lappend held [$inst getName]
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    puts "flow: [llength $held] input port buffers held through setup repair"
    return $held
}

proc release_input_buffers {held} {
    if {[llength $held]} {
        unset_dont_touch [get_cells $held]
    }
}

# Append one line to the table of runs
proc record_run {stage text} {
    global level
    set line [format "%-10s %-6s %s" $level $stage $text]
    puts "flow: $line"
    set runs [open $::env(RUNS_FILE) a]
    puts $runs "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
    close $runs
}
