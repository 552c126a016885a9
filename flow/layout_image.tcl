foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Only cells, macros and the clock tree's wires are drawn, so the grid and the signal wires are dropped from this session's copy. Nets on the cells of KEEP_CELLS or the ports of KEEP_PORTS keep their wires too.
set block [ord::get_db_block]
set kept {}
foreach pattern [expr {[info exists ::env(KEEP_PORTS)] ? $::env(KEEP_PORTS) : ""}] {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            dict set kept [[$bterm getNet] getName] 1
        }
    }
}
foreach pattern [expr {[info exists ::env(KEEP_CELLS)] ? $::env(KEEP_CELLS) : ""}] {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set kept [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $kept [$net getName]]} continue
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {![info exists ::env(MARK_CELLS)] || $::env(MARK_CELLS) eq ""} {
    save_image -resolution 0.25 $::env(IMAGE)
} else {
    # cells of MARK_CELLS, grouped by name up to the last underscore (spare_c16_inv0 is in spare_c16)
    set marked {}
    set east {}
    set south {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $::env(MARK_CELLS) {
            if {![string match $pattern $name]} continue
            lappend marked $name
            regsub {_[^_]*$} $name {} group
            dict lappend east $group [[$inst getBBox] xMax]
            dict lappend south $group [[$inst getBBox] yMin]
            break
        }
    }
    if {$marked eq {}} {
        error "no instance matches MARK_CELLS ($::env(MARK_CELLS))"
    }

    # cells of MARK_CLOCK_CELLS in a colour of their own, those of the first pattern labelled with MARK_CLOCK_LABEL
    set clock_marked {}
    set clock_labels {}
    foreach pattern [expr {[info exists ::env(MARK_CLOCK_CELLS)] ? $::env(MARK_CLOCK_CELLS) : ""}] {
        set found [lmap inst [$block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
        if {$found eq {}} {
            error "no instance matches $pattern of MARK_CLOCK_CELLS"
        }
        if {$clock_marked eq {}} {
            set clock_labels $found
        }
        lappend clock_marked {*}[lmap inst $found { $inst getName }]
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # Highlights and labels are refused outside the GUI, so the picture is drawn from a GUI session that closes once the script is done.
    # Highlight group 3 is magenta. Each group is labelled just east of its cells with the last part of its name (c16).
    gui::show {
        foreach name $marked {
            gui::highlight_inst $name 3
        }
        foreach name $clock_marked {
            gui::highlight_inst $name 1
        }
        foreach inst $clock_labels {
            set box [$inst getBBox]
            gui::add_label [expr {[$box xMin] / $units}] [expr {[$box yMax] / $units + 0.5}] $::env(MARK_CLOCK_LABEL) \
                "bottom center" yellow 10
        }
        dict for {group edges} $east {
            set x [expr {[tcl::mathfunc::max {*}$edges] / $units + 0.25}]
            set y [expr {[tcl::mathfunc::min {*}[dict get $south $group]] / $units}]
            gui::add_label $x $y [lindex [split $group _] end] "bottom left" white 10
        }
        save_image -resolution 0.25 $::env(IMAGE)
    } false
}
