# Scan flop swap

# ASAP7 has no working scan_replace, so every DFFHQNx flop is rebuilt as the
# SDFHx of the same drive and Vt. Both give QN as the inverse of the captured
# bit, so function is kept while scan_en is low. Flops that match a pattern in
# RDCH_SCAN_EXCLUDE keep their master, and so do flops with an asynchronous
# set or reset, which have no scan twin.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_en port not found"
}
set enable_net [$enable_port getNet]

# Rebuild each plain flop as a scan flop
set exclude [expr {[info exists ::env(RDCH_SCAN_EXCLUDE)] ? $::env(RDCH_SCAN_EXCLUDE) : {}}]
set swapped 0
set excluded 0
set unswappable {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend unswappable "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr excluded
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# Report the swap
puts "Scan swap: $swapped flops swapped, $excluded excluded by pattern, [llength $unswappable] without a scan twin"
foreach entry $unswappable {
    puts "  not in scan: $entry"
}
