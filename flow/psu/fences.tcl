# FENCED HOLD BUFFERS
# A fence is closed to every cell outside its group, so the buffers that
# hold repair puts in front of a fenced register or an SRAM input must join
# the fence, or legalizing drives them out of it and far from their load.
# The hold buffers are followed back from each such pin until another cell.
proc pull_into_fence {iterm group} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] || [$inst getGroup] ne "NULL"} return
        $group addInst $inst
        set net [[$inst findITerm A] getNet]
    }
}

proc fence_hold_buffers {} {
    set block [ord::get_db_block]
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set group [$block findGroup read_register_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                pull_into_fence $iterm $group
            }
        }
        incr index
    }
    foreach name {texel seed launch link} {
        set group [$block findGroup $name]
        foreach inst [$group getInsts] {
            foreach pin {D SI} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} {
                    pull_into_fence $iterm $group
                }
            }
        }
    }
}
