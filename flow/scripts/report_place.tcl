# ------------------------------------------------------------------------------
# report_place.tcl
# Density, congestion and timing of the placed design
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

set start [clock seconds]
load_stage 5_place
set block   [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# ---------------------------------------------------------------- lane density
# Cell area inside each lane column over the column's area, lane cells and
# others (repair buffers, neighbours) counted apart
set lane_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set region_area 0.0
foreach box $lane_boxes {
    set region_area [expr {$region_area + [overlap $box $box]}]
}
set own_area    0.0
set other_area  0.0
set square_size 10000
set square_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inst_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set inside 0.0
    foreach lane_box $lane_boxes {
        set inside [expr {$inside + [overlap $inst_box $lane_box]}]
    }
    if {$inside == 0.0} continue
    if {[$inst getGroup] ne "NULL"} {
        set own_area [expr {$own_area + $inside}]
    } else {
        set other_area [expr {$other_area + $inside}]
    }
    set square [format "%d,%d" [expr {[$box xMin] / $square_size}] [expr {[$box yMin] / $square_size}]]
    if {![dict exists $square_area $square]} {
        dict set square_area $square 0.0
    }
    dict set square_area $square [expr {[dict get $square_area $square] + $inside}]
}

# Densest 10 um squares, counted where a square lies wholly in the region
set square_counts {0 0 0}
set densest 0.0
dict for {square area} $square_area {
    lassign [split $square ,] column row
    set square_box [list [expr {$column * $square_size}] [expr {$row * $square_size}] \
        [expr {($column + 1) * $square_size}] [expr {($row + 1) * $square_size}]]
    set covered 0.0
    foreach lane_box $lane_boxes {
        set covered [expr {$covered + [overlap $square_box $lane_box]}]
    }
    if {$covered < $square_size * $square_size * 0.999} continue
    set density [expr {100.0 * $area / $covered}]
    set densest [expr {max($densest, $density)}]
    lset square_counts 0 [expr {[lindex $square_counts 0] + 1}]
    if {$density > 70.0} { lset square_counts 1 [expr {[lindex $square_counts 1] + 1}] }
    if {$density > 80.0} { lset square_counts 2 [expr {[lindex $square_counts 2] + 1}] }
}
set density_report [open [file join $reports 5_place_density.rpt] w]
foreach channel [list stdout $density_report] {
    puts $channel [format "REPORT lane region %.0f um2, lane cells %.1f%%, other cells %.1f%%, density %.1f%%" \
        [expr {$region_area / 1e6}] [expr {100 * $own_area / $region_area}] \
        [expr {100 * $other_area / $region_area}] [expr {100 * ($own_area + $other_area) / $region_area}]]
    puts $channel [format "REPORT lane region 10 um squares %d, densest %.1f%%, above 70%% %d, above 80%% %d" \
        {*}[lrange $square_counts 0 0] $densest {*}[lrange $square_counts 1 2]]
}

# ---------------------------------------------------------------- congestion
# A global route of the placed design as an estimate only: congestion
# iterations are few and overflow is allowed
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file [file join $reports 5_place_congestion.rpt] -verbose

# Overflowing global-route cells that fall in the lane region
set lane_markers 0
set all_markers  0
if {[file exists [file join $reports 5_place_congestion.rpt]]} {
    set handle [open [file join $reports 5_place_congestion.rpt]]
    while {[gets $handle line] >= 0} {
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} continue
        incr all_markers
        set marker [list [expr {$x1 * 1e3}] [expr {$y1 * 1e3}] [expr {$x2 * 1e3}] [expr {$y2 * 1e3}]]
        foreach lane_box $lane_boxes {
            if {[overlap $marker $lane_box] > 0} { incr lane_markers; break }
        }
    }
    close $handle
}
foreach channel [list stdout $density_report] {
    puts $channel "REPORT congestion markers $all_markers, in the lane region $lane_markers"
}
close $density_report

# ---------------------------------------------------------------- timing
estimate_parasitics -global_routing
foreach clock_name {clk aclk} {
    report_checks -path_delay max -path_group $clock_name -format end -group_path_count 10 \
        > [file join $reports 5_grt_endpoints_$clock_name.rpt]
    report_checks -path_delay max -path_group $clock_name \
        > [file join $reports 5_grt_worst_$clock_name.rpt]
}
report_worst_slack -max
report_tns
puts "REPORT done after [expr {[clock seconds] - $start}] s"
