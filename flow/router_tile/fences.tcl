# ============================================================================
# fences.tcl : buffers join the fences of their loads
# ============================================================================
# Sourced by the tile's hooks after the tree and after global route.

set ::tile_block [ord::get_db_block]

# The legalizer keeps every cell that is not a member out of a fence, so
# the tree's balance buffers, placed at their registers, and the buffers that
# hold repair puts before fenced registers are pushed to the fence's edge:
# in the trial of run r20, 690 hold buffers stood round the engine's fence,
# and in run r22 balance buffers pushed out of it made a scan path of the
# engine miss hold by 41.7 ps at SS after repair. A buffer whose loads all
# lie in one fence joins it, from the register back along its chain.
proc fence_of_loads {inst} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        return ""
    }
    set fence ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set region [[$iterm getInst] getRegion]
        if {$region eq "NULL" || ($fence ne "" && [$region getName] ne [$fence getName])} {
            return ""
        }
        set fence $region
    }
    return $fence
}

proc join_fences {pattern {known {}}} {
    set joined 0
    for {set pass 0} {$pass < 16} {incr pass} {
        set added 0
        foreach inst [$::tile_block getInsts] {
            if {[$inst getRegion] ne "NULL" || ![regexp $pattern [$inst getName]]} continue
            if {[dict exists $known [$inst getName]]} continue
            set fence [fence_of_loads $inst]
            if {$fence eq ""} continue
            $fence addInst $inst
            foreach group [$::tile_block getGroups] {
                if {[$group getName] eq [$fence getName]} {
                    $group addInst $inst
                }
            }
            incr added
        }
        incr joined $added
        if {$added == 0} break
    }
    utl::info FLW 956 "$joined buffers named $pattern joined their loads' fences."
    return $joined
}

# The instances' names with their masters, for join_fences to pass over
# those that were there before a repair, and for the legalization after
# global route to hold those that kept their master
proc instance_names {} {
    set names [dict create]
    foreach inst [$::tile_block getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}
