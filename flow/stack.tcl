# Slice outline from the partition stack

set db [ord::get_db]
set stack_height 0.0
set stack_width 0.0
foreach master_name $partition_stack {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "flow: no view of $master_name"
    }
    set stack_height [expr {$stack_height + double([$master getHeight]) / $dbu}]
    set stack_width [expr {max($stack_width, double([$master getWidth]) / $dbu)}]
}
set stack_height [expr {$stack_height + $channel * ([llength $partition_stack] - 1)}]
set core_width [expr {ceil(($west_strip + $stack_width + $east_strip) / $site_width) * $site_width}]
set core_height [expr {ceil(($stack_height + 2 * $end_margin) / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "flow: partition stack %.3f x %.3f um" $stack_width $stack_height]
