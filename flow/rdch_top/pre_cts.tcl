# rdch_top clock tree preparation

source $::env(RDCH_ROOT)/flow/pre_cts.tcl

# Take the SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of their registers. Each pin is hung on the register tree after
# the tree is built, beside the flop nearest to it.
set block [ord::get_db_block]
set ::rdch_sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match *ram* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $sink
            }
        }
        if {![llength $sinks]} {
            error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no register beside it on [$net getName]"
        }
        lappend ::rdch_sram_clocks [list $iterm $sinks]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $::rdch_sram_clocks]"
