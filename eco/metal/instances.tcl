proc components {path} {
    set file [open $path]
    set cells {}
    set statement ""
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            close $file
            if {[dict size $cells] != $declared} {
                error "$path declares $declared components and lists [dict size $cells]"
            }
            return $cells
        }
        append statement " " $line
        if {![string match *\;* $line]} continue
        set words [lsearch -all -inline -not -exact [split [string map {";" " " "\t" " "} $statement]] {}]
        if {[lindex $words 0] ne "-" || [llength $words] < 3} {
            close $file
            error "can't read the component '[string trim $statement]' in $path"
        }
        lassign $words - name master
        foreach kind {PLACED FIXED COVER UNPLACED} {
            set status [lsearch -exact $words $kind]
            if {$status >= 0} break
        }
        if {$status < 0} {
            dict set cells $name [list $master]
        } elseif {$kind eq "UNPLACED"} {
            dict set cells $name [list $master UNPLACED]
        } else {
            lassign [lrange $words $status+1 $status+5] open x y close orient
            if {$open ne "(" || $close ne ")"} {
                close $file
                error "can't read the place of $name in $path"
            }
            dict set cells $name [list $master $kind $x $y $orient]
        }
        set statement ""
    }
    close $file
    error "no complete COMPONENTS section in $path"
}

proc differences {start final} {
    set found {}
    dict for {name cell} $start {
        if {![dict exists $final $name]} {
            lappend found "removed $name ($cell)"
        } elseif {[dict get $final $name] ne $cell} {
            lappend found "changed $name from ($cell) to ([dict get $final $name])"
        }
    }
    dict for {name cell} $final {
        if {![dict exists $start $name]} {
            lappend found "added $name ($cell)"
        }
    }
    return $found
}

lassign $argv start_path final_path
if {$start_path eq "" || $final_path eq ""} {
    puts "FAIL: two DEF files are needed"
    exit 1
}
foreach path [list $start_path $final_path] {
    if {![file readable $path]} {
        puts "FAIL: $path can't be read"
        exit 1
    }
}
if {[catch {
    set start [components $start_path]
    set final [components $final_path]
} message]} {
    puts "FAIL: $message"
    exit 1
}
puts "start $start_path: [dict size $start] cells"
puts "final $final_path: [dict size $final] cells"

set differences [differences $start $final]
foreach line [lrange $differences 0 19] {
    puts "FAIL: $line"
}
if {[llength $differences]} {
    puts "FAIL: [llength $differences] cells differ between the start and the final layout"
    exit 1
}
puts "every cell has the same master, place, orientation and status"
puts "passed"
