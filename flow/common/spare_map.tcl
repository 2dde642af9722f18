# SPARE-CELL MAP
# One line a spare cell of the finished database, for the hand-off package.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# USED SPARES
# After an ECO, USED_SPARES names its list of used spares (instance name,
# then its use), and a last column gives each spare's use or "free".
set uses {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set channel [open $::env(USED_SPARES)]
    foreach line [split [read $channel] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} continue
        regexp {^(\S+)\s*(.*)$} $line -> name use
        if {![regexp {^spare_g\d+_} $name] || [$block findInst $name] eq "NULL"} {
            error "$::env(USED_SPARES): $name is not a spare cell of [$block getName]"
        }
        if {[dict exists $uses $name]} {
            error "$::env(USED_SPARES): $name is listed twice"
        }
        if {$use eq ""} {
            set use used
        }
        dict set uses $name $use
    }
    close $channel
    if {[dict size $uses] == 0} {
        error "$::env(USED_SPARES) lists no spare cell"
    }
}

set used [expr {[dict size $uses] > 0}]
set map [open $build/reports/spare_map.tsv w]
puts $map "# spare cells of [$block getName]: group, cell, master, x and y of the lower left corner in um, orientation, input pin:net[expr {$used ? ", use" : ""}]"
puts $map "group\tcell\tmaster\tx_um\ty_um\torient\tinputs[expr {$used ? "\tuse" : ""}]"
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
    set fields [list $group $name [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [$inst getOrient] [join $inputs " "]]
    if {$used && [dict exists $uses $name]} {
        lappend fields [dict get $uses $name]
    } elseif {$used} {
        lappend fields free
    }
    puts $map [join $fields \t]
    incr count
}
close $map
if {$count == 0} {
    error "no spare cell in [$block getName]"
}
puts "spare map: $count cells[expr {$used ? ", [dict size $uses] used" : ""}]"
