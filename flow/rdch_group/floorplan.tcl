# rdch_group floorplan

# Pins sit on M5, which is vertical, so they leave north and south. The
# sample ports face the converters on the north edge, every other port faces
# the top on the south edge, and the core clock and reset are at the south
# centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
# ORFS sources this file inside a procedure, so shared settings are global
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_size {0.024 0.240}
set ::pins_placed {}

# List port names by pattern, bits in order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spread pins evenly from x_start to x_end on M5 tracks
proc place_row {names x_start x_end y} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set x [expr {$x_start + $index * $step}]
        set x [expr {$::pin_track_offset + round(($x - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $::pin_size -force_to_die_boundary
        dict set ::pins_placed $name 1
        incr index
    }
}

set centre [expr {$die_width / 2}]

# Place the sample port along the middle 80% of the north edge
set north_west [lrange [ports_matching {adc_data*}] 0 31]
set north_east [lrange [ports_matching {adc_data*}] 32 63]
place_row $north_west [expr {0.1 * $die_width}] [expr {$centre - 1.0}] $die_height
place_row {adc_clk adc_rst_n} [expr {$centre - 0.24}] [expr {$centre + 0.24}] $die_height
place_row $north_east [expr {$centre + 1.0}] [expr {0.9 * $die_width}] $die_height

# Place velocity and coefficients west of the centre, clock and reset at the
# centre, then configuration, equalized samples, status and scan to the east
set south_west [ports_matching {vel_head_freq* vel_head_skew* vel_group_freq* vel_group_skew* coef_req_* coef_resp_*}]
set south_east [ports_matching {cfg_* eq_* sts_* scan_en test_mode scan_in* scan_out*}]
place_row $south_west [expr {0.05 * $die_width}] [expr {$centre - 1.0}] 0.0
place_row {clk_core core_rst_n} [expr {$centre - 0.24}] [expr {$centre + 0.24}] 0.0
place_row $south_east [expr {$centre + 1.0}] [expr {0.95 * $die_width}] 0.0

# Check every port has a place
foreach bterm [$block getBTerms] {
    if {![dict exists $::pins_placed [$bterm getName]]} {
        error "port [$bterm getName] has no place on the pin plan"
    }
}
puts "Pins: [dict size $::pins_placed] placed, [llength [ports_matching {adc_*}]] on the north edge"
