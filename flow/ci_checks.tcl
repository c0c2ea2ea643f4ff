# Placement checks for CI

# Name the database under check. Each mode's SDC is read in a session of its
# own, because OpenSTA cannot drop constraints once read.
set level $::env(DESIGN_NAME)
set database $::env(RDCH_CHECK_DB)

# Read one mode's SDC and report what check_setup finds.
# OpenSTA passes no rising edge through an ICG whose test enable is held
# high, so in shift it would leave every register behind a gate untimed,
# while signoff times them. This session alone therefore sets each gate's SE
# to 0, so the gated registers are checked as the tree will clock them.
if {[info exists ::env(RDCH_CI_MODE)]} {
    read_db $database
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_sdc $::env(RDCH_ROOT)/constraints/${level}_$::env(RDCH_CI_MODE).sdc
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {$::env(RDCH_CI_MODE) eq "shift"} {
        foreach gate $gates {
            set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
        }
    }
    puts "CHECK_SETUP [llength $gates] clock gates"
    sta::redirect_string_begin
    check_setup -verbose
    set findings {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[string trim $line] ne "" && ![string match {*STA-1521*} $line]} {
            lappend findings $line
        }
    }
    set findings [join $findings "\n"]
    if {$findings ne ""} {
        puts "CHECK_SETUP $findings"
        exit 1
    }
    puts "CHECK_SETUP clean"
    exit 0
}

set ::failures 0
proc verdict {item passed detail} {
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# Find constraints that match nothing in a log
proc unmatched {log} {
    set found {}
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        if {[regexp {STA-0\d{3}\].*not found} $line]} {
            lappend found [string trim $line]
        }
    }
    close $handle
    return $found
}

# Check each mode's constraints in its own session
foreach mode {func shift} {
    set log $::env(LOG_DIR)/ci_${mode}_setup.log
    file delete $log
    set ::env(RDCH_CI_MODE) $mode
    set status [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -log $log [info script] >@ stdout 2>@ stderr}]
    unset ::env(RDCH_CI_MODE)
    if {![file exists $log]} {
        verdict constrained_$mode 0 "the session wrote no log"
        continue
    }
    verdict constrained_$mode [expr {!$status}] [expr {$status ? "check_setup reported unconstrained items, see $log" : "check_setup clean"}]
    set lines [unmatched $log]
    verdict matched_$mode [expr {![llength $lines]}] "[llength $lines] constraints match nothing[expr {[llength $lines] ? ": [lrange $lines 0 2]" : ""}]"
}

# Check the flow's own logs for constraints that match nothing
set flow_logs [glob -nocomplain $::env(LOG_DIR)/\[123\]_*.log]
set lines {}
foreach log $flow_logs {
    lappend lines {*}[unmatched $log]
}
verdict matched_flow [expr {[llength $flow_logs] >= 5 && ![llength $lines]}] \
    "[llength $flow_logs] stage logs, [llength $lines] constraints match nothing[expr {[llength $lines] ? ": [lrange $lines 0 2]" : ""}]"

# Check every macro is placed legally
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend illegal "$name unplaced"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name outside the die"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
verdict macros_legal [expr {![llength $illegal]}] "[llength $macros] macros[expr {[llength $illegal] ? ": [lrange $illegal 0 4]" : ""}]"

# Check every supply pin is on a supply net of its kind
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies_connected [expr {![llength $loose]}] "[llength $loose] supply pins off their net[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
foreach net_name {VDD VSS} {
    set status [catch {check_power_grid -net $net_name -floorplanning} message]
    verdict grid_$net_name [expr {!$status}] [expr {$status ? $message : "grid connected"}]
}

# Report the verdict
if {$::failures} {
    puts "ci_checks $level: $::failures items failed"
    exit 1
}
puts "ci_checks $level: every item passed"
