set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $::env(START_DB)
set block [ord::get_db_block]

# EDIT LIST
# One connection a line: instance, pin and the net that the pin moves to. A
# net that does not exist yet is created, and "-" leaves the pin open.
set edits {}
set channel [open $::env(EDIT)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "edit line '$line' has not three fields"
    }
    lappend edits $line
}
close $channel
if {[llength $edits] == 0} {
    error "$::env(EDIT) holds no edit"
}

# Every cell and every pin is looked up before anything changes, and no cell
# may be created, removed, moved or resized, so only the wiring changes.
set cells_before [$block getInsts]
set changed {}
foreach edit $edits {
    lassign $edit name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name ([[$inst getMaster] getName]) has no pin $pin"
    }
}

# CONNECTIONS
# The spares and their tie nets are dont_touch, so that no repair uses them.
# A used spare is a working cell from now on and loses the mark.
foreach edit $edits {
    lassign $edit name pin net_name
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    if {$net_name eq "-"} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    dict set changed $net_name 1
}

if {[llength [$block getInsts]] != [llength $cells_before]} {
    error "the edit changed the number of cells"
}

# NET CHECK
# Each changed net ends with one driver and at least one load, or with no
# pin at all. The spare outputs that the edit uses had no net before it.
set nets_report [open $build/reports/edit_nets.txt w]
puts $nets_report "# net drivers loads"
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    puts $nets_report "$name $drivers $loads"
    if {$drivers + $loads == 0} {
        continue
    }
    if {$drivers != 1 || $loads == 0} {
        error "net $name has $drivers drivers and $loads loads after the edit"
    }
}
close $nets_report

# OPEN INPUTS
# Every input of a cell that the edit touched stays on a net.
foreach edit $edits {
    set inst [$block findInst [lindex $edit 0]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
            error "input [$inst getName]/[$mterm getName] is left open"
        }
    }
}

# OUTPUTS
# The changed nets lose their old wiring, which no longer fits their pins.
set changed_list [open $build/reports/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $changed_list $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $changed_list
write_db $build/edit.odb
write_def $build/edit.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/edit.v
puts "edit: [llength $edits] connections, [dict size $changed] nets changed"
