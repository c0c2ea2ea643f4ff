# rdch_top port register clock arrival, on the routed parasitics

# The core clock's port registers must sit within 44 ps of the mean arrival
# at all of its registers, at every corner. The tree stage places them by placement parasitics; on the
# routed tree u_deskew_wr0/write_lane[6] came 68.4 ps before the mean at SS in
# r12. Here each register more than RDCH_ECO_PORT_EARLY ps before the mean at
# the slow corner gets BUFx4 delay buffers at its clock pin, one at a time,
# until it is no more than that ahead or has five. A late register is only
# reported: the tree stage places those.
set port_early [expr {[env_var_exists_and_non_empty RDCH_ECO_PORT_EARLY] ? $::env(RDCH_ECO_PORT_EARLY) : 10.0}]

# The port registers: those whose data or scan input an input port drives,
# and those that drive an output port, through buffers and inverters only.
# Signoff counted four on the core clock in r12; this finds four on the base
# routing: u_deskew_wr0/write_lane[6] (a scan chain's head behind scan_in),
# u_deskew_wr3/write_byte[2] and u_deskew_lvl/level_gray_value[3] and [4].
set skip {scan_en test_mode}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skip [get_full_name $source]
    }
}
proc eco_single_stage {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc eco_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}
set port_cells [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set frontier [list $net]
        set seen [dict create]
        while {[llength $frontier]} {
            set frontier [lassign $frontier net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[eco_register $inst]} {
                    if {[[$iterm getMTerm] getName] in {D SI}} {
                        dict set port_cells [$inst getName] $inst
                    }
                } elseif {[eco_single_stage $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend frontier [$out getNet]
                        }
                    }
                }
            }
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[eco_register $inst]} {
                dict set port_cells [$inst getName] $inst
                break
            }
            if {![eco_single_stage $inst]} break
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
}
set core_ports {}
dict for {db_name inst} $port_cells {
    set name [get_full_name [get_cells [$inst getName]]]
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] && "clk_core" in [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]} {
        lappend core_ports $name
    }
}
if {[llength $core_ports] == 0} {
    error "ECO: no port register on clk_core"
}

# Signoff takes a register's arrival at one corner, midway between its early
# and late arrivals there (the derates are 5% each way), by the SDC's own
# procedures; on the base routing of r12 u_deskew_wr0/write_lane[6] read 331.2
# ps at SS, as signoff did. The session's early arrival (arrival_min_rise) is
# the fast corner's, and midway between that and the slow late arrival every
# port register read 55 to 65 ps too early.
proc port_arrival {name} {
    # Bring the arrivals up to date after an inserted buffer, as the SDC's
    # own procedures do
    sta::worst_slack_cmd max
    set pin [get_pins $name/CLK]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_core]
    set corner [expr {[dict exists $times slow] ? "slow" : [lindex [dict keys $times] 0]}]
    return [sta::time_sta_ui [dict get $times $corner]]
}
set port_mean [mean_clock_arrival clk_core slow]
puts [format "ECO: mean clock arrival of clk_core's registers %.1f ps at SS" $port_mean]

puts "ECO: [llength $core_ports] port registers of clk_core: [lsort $core_ports]"
set port_buffers 0
foreach name $core_ports {
    set before [expr {[port_arrival $name] - $port_mean}]
    set error $before
    set inst [sta::sta_to_db_inst [get_cells [get_full_name [get_cells $name]]]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set count 0
    while {$error < -$port_early && $count < 5} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] -location $location \
            -buffer_name clkbuf_eco_port -net_name clk_eco_port
        [[$inst findITerm CLK] getNet] setSigType CLOCK
        incr count
        set error [expr {[port_arrival $name] - $port_mean}]
    }
    incr port_buffers $count
    puts [format "ECO: port register %s %.1f ps from the mean at SS, was %.1f, %d delay buffers" $name $error $before $count]
}
puts "ECO: $port_buffers delay buffers on [llength $core_ports] port registers of clk_core"
