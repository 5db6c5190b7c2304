# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, keep-out, macros, pins, rows and taps
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

read_verilog [file join $build_dir 1_synth.v]
link_design snare_ofr
read_sdc [file join $project_root constraints func.sdc]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- targets
set utilization    0.46
set aspect         1.5
set keepout_share  0.08
set core_margin    1.08
set site_width     0.054
set row_height     0.27
set tap_distance   25
set macro_halo     1.08
set backward_gap   16.2
set forward_gap    16.2
set mouth_depth    5.4

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# ---------------------------------------------------------------- cell areas
# Flops are counted at the area of their scan twin, which replaces them
# before placement, and the lanes are summed for their region
set macro_area   0.0
set cell_area    0.0
set lane_area    0.0
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set name SDFHx${drive}_ASAP7_75t_$vt
    }
    set scan_master [[ord::get_db] findMaster $name]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^g_lane\\\[\d+\\\]} [$inst getName]]} {
        set lane_area [expr {$lane_area + $area}]
    }
}

# Taps: rows alternate, so a row has one every two tap distances, plus
# an end cap at each end of a row about 150 um long
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area      [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / 1e6}]
set tap_share     [expr {$tap_area * (0.5 / $tap_distance + 2.0 / 150.0) / $row_height}]

# ---------------------------------------------------------------- outline
# Core less keep-out holds cells, taps and macros at the target utilization.
# With the die W = 1.5 H, the core (W - 2m)(H - 2m) less 8% of W H gives a
# quadratic in H
set need [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set a    [expr {$aspect - $keepout_share * $aspect}]
set b    [expr {-2.0 * $core_margin * (1.0 + $aspect)}]
set c    [expr {4.0 * $core_margin * $core_margin - $need}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_width  [expr {ceil(($aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site      $site_name

source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, lanes %.0f um2" $cell_area $macro_area $lane_area]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# ---------------------------------------------------------------- macro tiers
# North band: the backward array is two tiers tall (84 um), the forward and
# luma macros stand in two tiers of 42 um, and the keep-out sits over the
# upper tier at the north-east corner
set forward_master  [[ord::get_db] findMaster fakeram7_256x34]
set luma_master     [[ord::get_db] findMaster fakeram7_256x32]
set backward_master [[ord::get_db] findMaster fakeram_256x128]

set backward_width [expr {[$backward_master getWidth] / 1e3}]
set backward_high  [expr {[$backward_master getHeight] / 1e3}]
set forward_width  [expr {[$forward_master getWidth] / 1e3}]
set forward_high   [expr {[$forward_master getHeight] / 1e3}]
set luma_width     [expr {[$luma_master getWidth] / 1e3}]

proc grid_y {y} {
    global core_bottom row_height
    return [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
}
proc grid_x {x} {
    global core_left site_width
    return [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
}
proc grid_x_up {x} {
    global core_left site_width
    return [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
}

set upper_tier [grid_y [expr {$core_top - $forward_high}]]
set lower_tier [grid_y [expr {$upper_tier - $forward_high}]]
set band_floor [grid_y [expr {$core_top - $backward_high}]]

# ---------------------------------------------------------------- keep-out
# About 8% of the outline, as tall as the upper tier
set keepout_bottom $upper_tier
set keepout_height [expr {$die_height - $keepout_bottom}]
set keepout_width  [expr {$keepout_share * $die_width * $die_height / $keepout_height}]
set keepout_left   [grid_x [expr {$die_width - $keepout_width}]]
set keepout_box    [list $keepout_left $keepout_bottom $die_width $die_height]
set keepout_area   [expr {($die_width - $keepout_left) * $keepout_height}]

puts [format "FLOORPLAN keep-out %.3f x %.3f um at (%.3f, %.3f), %.1f%% of the outline" \
    [expr {$die_width - $keepout_left}] $keepout_height $keepout_left $keepout_bottom \
    [expr {100.0 * $keepout_area / ($die_width * $die_height)}]]

# No cells: rows stop at its west edge and a hard blockage covers it. The
# row just below stops there too, since its upper rail would lie on the
# keep-out's edge and be cut by the M1 obstruction
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] / 1e3 <= $keepout_bottom - $row_height + 1e-6} continue
    if {[$box xMax] / 1e3 <= $keepout_left + 1e-6} continue
    set sites [expr {int(round(($keepout_left - [$box xMin] / 1e3) / $site_width))}]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site   [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [expr {int(round($site_width * 1e3))}]
}

set keepout_dbu [lmap value $keepout_box {expr {int(round($value * 1e3))}}]
odb::dbBlockage_create $block {*}$keepout_dbu

# No routing on M1 to M5
foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_dbu
}

# ---------------------------------------------------------------- backward array
# Two mirrored pairs from the west edge, pins facing a shared channel each:
# B0 (MY) | channel | B1 (R0), back to back with B2 (MY) | channel | B3 (R0)
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName]]} continue
        lappend found $inst
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_on_grid {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set backward [macros_of fakeram_256x128 {.}]
if {[llength $backward] != 4} {
    error "expected four fakeram_256x128, found [llength $backward]"
}

set x $core_left
set backward_channels {}
foreach inst $backward orient {MY R0 MY R0} {
    place_on_grid $inst $x $band_floor $orient
    set x [grid_x_up [expr {$x + $backward_width}]]
    if {$orient eq "MY"} {
        lappend backward_channels [list $x [expr {$x + $backward_gap}]]
        set x [grid_x [expr {$x + $backward_gap}]]
    }
}
set backward_east $x

# ---------------------------------------------------------------- forward and luma
# Upper tier F0 (MY) | channel | F1 (R0) against the keep-out; lower tier
# F2 (MY) | channel | F3 (R0) below it, then the luma macro back to back
# with F3 (MY), its pins facing the logic to the east
set forward [macros_of fakeram7_256x34 {.}]
set luma    [macros_of fakeram7_256x32 {.}]
if {[llength $forward] != 4 || [llength $luma] != 1} {
    error "expected four fakeram7_256x34 and one fakeram7_256x32"
}

set forward_east_x [grid_x [expr {$keepout_left - $forward_width}]]
set forward_west_x [grid_x [expr {$forward_east_x - $forward_gap - $forward_width}]]
set forward_channel [list [expr {$forward_west_x + $forward_width}] $forward_east_x]

place_on_grid [lindex $forward 0] $forward_west_x $upper_tier MY
place_on_grid [lindex $forward 1] $forward_east_x $upper_tier R0
place_on_grid [lindex $forward 2] $forward_west_x $lower_tier MY
place_on_grid [lindex $forward 3] $forward_east_x $lower_tier R0

set luma_x [grid_x_up [expr {$forward_east_x + $forward_width}]]
place_on_grid [lindex $luma 0] $luma_x $lower_tier MY
set luma_east [expr {$luma_x + $luma_width}]

if {$forward_west_x < $backward_east + 14.0} {
    error [format "north band too narrow: forward group at %.2f, backward array ends at %.2f" $forward_west_x $backward_east]
}

# ---------------------------------------------------------------- channel mouths
# Soft blockages keep global placement out of the macro channels and their
# mouths, which the macro nets need for routing; repair buffers may still go there
foreach channel [concat $backward_channels [list $forward_channel]] {
    lassign $channel x1 x2
    set y1 [expr {$channel eq $forward_channel ? $lower_tier : $band_floor}]
    set y1 [expr {$y1 - $mouth_depth}]
    set blockage [odb::dbBlockage_create $block \
        [expr {int(round($x1 * 1e3))}] [expr {int(round($y1 * 1e3))}] \
        [expr {int(round($x2 * 1e3))}] [expr {int(round($core_top * 1e3))}]]
    $blockage setSoft
}

# ---------------------------------------------------------------- lane region
# The lanes fill the east below the keep-out and reach west under the
# forward tiers as far as their cells need at the target density; each lane
# gets a north-south column of its own
set lane_need    [expr {$lane_area / ($utilization - $tap_share)}]
set lane_top     [expr {$keepout_bottom - $macro_halo}]
set lane_low_top [expr {$lower_tier - $macro_halo}]
set east_x       [expr {$luma_east + $macro_halo}]
set east_area    [expr {($core_right - $east_x) * ($lane_top - $core_bottom)}]

if {$east_area >= $lane_need} {
    set lane_west [grid_x [expr {$core_right - $lane_need / ($lane_top - $core_bottom)}]]
    set lane_boxes [list [list $lane_west $core_bottom $core_right $lane_top]]
} else {
    set lane_west [grid_x [expr {$east_x - ($lane_need - $east_area) / ($lane_low_top - $core_bottom)}]]
    set lane_boxes [list \
        [list $east_x $core_bottom $core_right $lane_top] \
        [list $lane_west $core_bottom $east_x $lane_low_top]]
}

# Column edges split the region into equal areas: west of east_x only the
# lower box counts, east of it the full height
set low_height  [expr {$lane_low_top - $core_bottom}]
set full_height [expr {$lane_top - $core_bottom}]
set column_area [expr {$lane_need / $lanes}]
set edges [list $lane_west]
for {set lane 1} {$lane < $lanes} {incr lane} {
    set target [expr {$lane * $column_area}]
    set west_part [expr {max(0.0, ($east_x - $lane_west) * $low_height)}]
    if {$target <= $west_part} {
        lappend edges [grid_x [expr {$lane_west + $target / $low_height}]]
    } else {
        lappend edges [grid_x [expr {max($lane_west, $east_x) + ($target - $west_part) / $full_height}]]
    }
}
lappend edges $core_right

for {set lane 0} {$lane < $lanes} {incr lane} {
    set x1 [lindex $edges $lane]
    set x2 [lindex $edges [expr {$lane + 1}]]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    foreach box $lane_boxes {
        lassign $box bx1 by1 bx2 by2
        set cx1 [expr {max($bx1, $x1)}]
        set cx2 [expr {min($bx2, $x2)}]
        if {$cx2 <= $cx1} continue
        odb::dbBox_create $region \
            [expr {int(round($cx1 * 1e3))}] [expr {int(round($by1 * 1e3))}] \
            [expr {int(round($cx2 * 1e3))}] [expr {int(round($by2 * 1e3))}]
    }
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [$block getInsts] {
        if {[regexp {^g_lane\\\[(\d+)\\\]} [$inst getName] -> index] && $index == $lane} {
            $group addInst $inst
        }
    }
}

puts [format "FLOORPLAN lane region from x = %.3f, %.0f um2 for %.0f um2 of lane cells" \
    $lane_west $lane_need $lane_area]

# ---------------------------------------------------------------- pins
# flow_* on the west edge below the backward array, out_* on the east edge
# below the keep-out, and the rest on the south edge with the clocks at its
# middle
set flow_pins [get_ports {flow_*}]
set out_pins  [get_ports {out_*}]
set south_pins [get_ports {s_axi_* rst_n aresetn scan_en scan_in[15] scan_out[15]}]

set_io_pin_constraint -pin_names $flow_pins  -region [format "left:%.3f-%.3f" [expr {$core_bottom + 5}] [expr {$band_floor - 5}]]
set_io_pin_constraint -pin_names $out_pins   -region [format "right:%.3f-%.3f" [expr {$core_bottom + 5}] [expr {$keepout_bottom - 5}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" 5 [expr {$die_width - 5}]]

# Chains 0 to 14 run in north-south strips from west to east, so each
# pair of chain ports gets its own stretch of the south edge
set core_chains 15
set stretch [expr {($die_width - 10.0) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set x1 [expr {5.0 + $chain * $stretch}]
    set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
        -region [format "bottom:%.3f-%.3f" $x1 [expr {$x1 + $stretch}]]
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {clk aclk}] \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - 3}] [expr {$middle + 3}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude [format "top:%.3f-%.3f" 0 $die_width]

# ---------------------------------------------------------------- taps
# Rows shorter than 14 um beside a macro would get no tap, so they are removed
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  14

# ---------------------------------------------------------------- clock rows
# The channels lose their rows to the tap rule above, and the SRAM clock
# pins lie at the top of them, up to 85 um from the nearest row. With the
# clock driver that far away the pin's slew reached 206 ps at TT (run S2),
# so each channel keeps clock_rows rows beside its macros' clock pins, with
# a tap at both ends. The soft blockage over the channel keeps global
# placement out of them.
set clock_rows 4
set tap_inst_master [[ord::get_db] findMaster $tap_master]
set tap_width [expr {[$tap_inst_master getWidth] / 1e3}]
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
}
set added_rows {}
foreach inst [concat $backward $forward] {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / 1e3}]
    set pin_y [expr {$pin_y / 1e3}]
    foreach channel [concat $backward_channels [list $forward_channel]] {
        lassign $channel x1 x2
        if {$pin_x < $x1 - 0.5 || $pin_x > $x2 + 0.5} continue
        set row_x1 [grid_x_up [expr {$x1 + $macro_halo}]]
        set row_x2 [grid_x [expr {$x2 - $macro_halo}]]
        set sites  [expr {int(round(($row_x2 - $row_x1) / $site_width))}]
        set first  [expr {[grid_y $pin_y] - ($clock_rows / 2) * $row_height}]
        for {set index 0} {$index < $clock_rows} {incr index} {
            set y_dbu [expr {int(round(($first + $index * $row_height) * 1e3))}]
            set key "$row_x1 $y_dbu"
            if {[dict exists $added_rows $key] || ![dict exists $rows_by_y $y_dbu]} continue
            set x_dbu [expr {int(round($row_x1 * 1e3))}]
            set x_end [expr {int(round($row_x2 * 1e3))}]
            set covered 0
            foreach row [dict get $rows_by_y $y_dbu] {
                set box [$row getBBox]
                if {[$box xMin] < $x_end && [$box xMax] > $x_dbu} { set covered 1 }
            }
            if {$covered} continue
            set pattern [lindex [dict get $rows_by_y $y_dbu] 0]
            set name "CLOCK_ROW_[dict size $added_rows]"
            odb::dbRow_create $block $name [$pattern getSite] $x_dbu $y_dbu \
                [$pattern getOrient] HORIZONTAL $sites [$pattern getSpacing]
            foreach {side tap_x} [list L $row_x1 R [expr {$row_x2 - $tap_width}]] {
                set tap [odb::dbInst_create $block $tap_inst_master "TAP_${name}_$side"]
                $tap setOrient [$pattern getOrient]
                $tap setLocation [expr {int(round($tap_x * 1e3))}] $y_dbu
                $tap setPlacementStatus LOCKED
            }
            dict set added_rows $key $name
        }
    }
}
puts "FLOORPLAN [dict size $added_rows] clock rows in the macro channels"

# ---------------------------------------------------------------- report
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr tap_count }
}
set usable [expr {$core_width * $core_height - ($core_right - $keepout_left) * ($core_top - $keepout_bottom)}]
puts [format "FLOORPLAN taps %d, %.0f um2" $tap_count [expr {$tap_count * $tap_area}]]
puts [format "FLOORPLAN utilization %.2f%% of %.0f um2 (core less keep-out)" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / $usable}] $usable]

write_db [file join $build_dir 2_floorplan.odb]
