# rdch_top floorplan

# ORFS sources this file inside a procedure, so shared settings are global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set ::top_dbu $dbu
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_size {0.024 0.240}
set ::pins_placed {}

proc um {value} {
    return [expr {double($value) / $::top_dbu}]
}

# Snap down to a grid in um
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place a macro, fixed, at a location in um
proc place_macro_at {inst x y} {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::top_dbu)}] [expr {round($y * $::top_dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set centre [expr {$die_width / 2}]

# Find the macros by master
set partitions {}
set deskew {}
set coefficient {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rdch_group {
            regexp {u_group(\d)} [$inst getName] -> group
            dict set partitions $group $inst
        }
        sram_128x64_2clk {
            regexp {g(\d)b(\d)} [$inst getName] -> group bank
            dict set deskew $group $bank $inst
        }
        fakeram_256x64 {
            lappend coefficient $inst
        }
    }
}
if {[dict size $partitions] != 4 || [dict size $deskew] != 4 || [llength $coefficient] != 1} {
    error "expected 4 partitions, 4 deskew columns and 1 coefficient SRAM"
}

# Place the partitions in a row along the north edge, below a strip of
# 5.4 um for the sample-port buffers
set pitch [[odb::dbDoubleProperty_find $block rdch_partition_pitch_um] getValue]
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set strip 5.4
set partition_y [snap [expr {$core_y1 - $strip - $partition_height}] 0.192]
set column_x {}
for {set group 0} {$group < 4} {incr group} {
    set x [expr {$core_x0 + $group * $pitch}]
    lappend column_x $x
    place_macro_at [dict get $partitions $group] $x $partition_y
}

# Place column g's two deskew SRAMs side by side below partition g, write
# pins facing north. The 8.64 um gap holds the write address and mask
# registers and their hold buffers.
set sram_master [[dict get $deskew 0 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_gap 4.32
set write_gap 8.64
set sram_y [snap [expr {$partition_y - $write_gap - $sram_height}] 0.27]
for {set group 0} {$group < 4} {incr group} {
    set column_centre [expr {[lindex $column_x $group] + $partition_width / 2}]
    set x0 [snap [expr {$column_centre - $sram_gap / 2 - $sram_width}] 0.108]
    set x1 [snap [expr {$column_centre + $sram_gap / 2}] 0.108]
    place_macro_at [dict get $deskew $group 0] $x0 $sram_y
    place_macro_at [dict get $deskew $group 1] $x1 $sram_y
}

# Place the coefficient SRAM at the centre, near the AXI pins
# Its pins are 0.024 um squares on M4, so it sits on a 0.432 um grid, where
# every pin lies on an M4 track and under an M5 one. Off that grid the
# router found no path to some of them.
set coefficient [lindex $coefficient 0]
set coefficient_width [um [[$coefficient getMaster] getWidth]]
place_macro_at $coefficient [snap [expr {$centre - $coefficient_width / 2}] 0.432] [snap [expr {$core_y0 + 8.0}] 0.432]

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

# Place each converter's pins above its partition
for {set group 0} {$group < 4} {incr group} {
    set x [lindex $column_x $group]
    set middle [expr {$x + $partition_width / 2}]
    set data [ports_matching "adc_data$group*"]
    place_row [lrange $data 0 31] [expr {$x + 0.1 * $partition_width}] [expr {$middle - 1.0}] $die_height
    place_row [list adc_clk$group adc_rst_n$group] [expr {$middle - 0.24}] [expr {$middle + 0.24}] $die_height
    place_row [lrange $data 32 63] [expr {$middle + 1.0}] [expr {$x + 0.9 * $partition_width}] $die_height
}

# Keep the south centre for the core clock, AXI, detector control and scan
set block_west [expr {$centre - 45.0}]
set block_east [expr {$centre + 45.0}]
place_row [ports_matching {det_valid det_ready fmt_clk fmt_rst_n aclk aresetn s_axi_aw* s_axi_w* s_axi_b*}] \
    $block_west [expr {$centre - 1.0}] 0.0
place_row {clk_core core_rst_n} [expr {$centre - 0.24}] [expr {$centre + 0.24}] 0.0
place_row [ports_matching {s_axi_ar* s_axi_r* scan_en test_mode scan_in* scan_out*}] \
    [expr {$centre + 1.0}] $block_east 0.0

# Place detector data bits 64g to 64g+63 below column g, outside the centre
set detector [ports_matching {det_data*}]
for {set group 0} {$group < 4} {incr group} {
    set x_start [expr {[lindex $column_x $group] + 2.0}]
    set x_end [expr {[lindex $column_x $group] + $partition_width - 2.0}]
    if {$x_end > $block_west - 1.0 && $x_start < $block_east + 1.0} {
        if {$group < 2} {
            set x_end [expr {$block_west - 1.0}]
        } else {
            set x_start [expr {$block_east + 1.0}]
        }
    }
    place_row [lrange $detector [expr {64 * $group}] [expr {64 * $group + 63}]] $x_start $x_end 0.0
}

# Check every port has a place
foreach bterm [$block getBTerms] {
    if {![dict exists $::pins_placed [$bterm getName]]} {
        error "port [$bterm getName] has no place on the pin plan"
    }
}
puts "Pins: [dict size $::pins_placed] placed"
