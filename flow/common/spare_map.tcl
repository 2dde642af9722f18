# SPARE-CELL MAP
# One line a spare cell of the finished database, for the hand-off package.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set map [open $build/reports/spare_map.tsv w]
puts $map "# spare cells of [$block getName]: group, cell, master, x and y of the lower left corner in um, orientation, input pin:net"
puts $map "group\tcell\tmaster\tx_um\ty_um\torient\tinputs"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(g\d+)_} $name -> group]} continue
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        lappend inputs "[$mterm getName]:[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    puts $map [join [list $group $name [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [$inst getOrient] [join $inputs " "]] \t]
    incr count
}
close $map
if {$count == 0} {
    error "no spare cell in [$block getName]"
}
puts "spare map: $count cells"
