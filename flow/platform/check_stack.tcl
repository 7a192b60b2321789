#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_stack.tcl PLATFORM_DIR KIT_PLATFORM_DIR"
    exit 2
}
lassign $argv platform kit

set removed_names {M8 M9 V7 V8 V9 Pad}
set trimmed_files {
    lef/asap7_tech_1x_201209.lef
    openRoad/make_tracks.tcl
    setRC.tcl
    rcx_patterns.rules
}
set failures 0

proc fail {message} {
    global failures
    puts stderr "check_stack: $message"
    incr failures
}

proc read_bytes {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    return $data
}

# NO LAYER ABOVE M7 IN THE ROUTING VIEWS
foreach name [lrange $trimmed_files 0 2] {
    set path $platform/$name
    if {![file isfile $path]} { fail "$path is missing"; continue }
    set number 0
    foreach line [split [read_bytes $path] \n] {
        incr number
        foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
            if {$word in $removed_names} { fail "$name:$number still names $word" }
        }
    }
}

# NO METAL ABOVE M7 IN THE EXTRACTION RULES
set rules $platform/rcx_patterns.rules
if {![file isfile $rules]} {
    fail "$rules is missing"
} else {
    set number 0
    foreach line [split [read_bytes $rules] \n] {
        incr number
        if {[regexp {^LayerCount\s+(\d+)} $line -> count] && $count != 7} {
            fail "rcx_patterns.rules:$number counts $count metals"
        }
        if {[regexp {^Metal\s+(\d+)} $line -> metal] && $metal > 7} {
            fail "rcx_patterns.rules:$number has a table for metal $metal"
        }
        if {[regexp {^Metal\s+\d+.*UNDER\s+(\d+)} $line -> under] && $under > 7} {
            fail "rcx_patterns.rules:$number has a table under metal $under"
        }
    }
}

# NOTHING ELSE CHANGED
# The trimmed files may only lose lines, and the rules may change their layer count.
foreach name $trimmed_files {
    if {![file isfile $platform/$name]} continue
    set original [split [read_bytes $kit/$name] \n]
    set position 0
    set number 0
    foreach line [split [read_bytes $platform/$name] \n] {
        incr number
        if {[regexp {^LayerCount\s+\d+$} $line] && $name eq "rcx_patterns.rules"} {
            set line [lsearch -inline -regexp $original {^LayerCount\s+\d+}]
        }
        set found [lsearch -exact -start $position $original $line]
        if {$found < 0} {
            fail "$name:$number is not a line of the kit's file"
            break
        }
        set position [expr {$found + 1}]
    }
}

set kit_files {}
set pending [list $kit]
while {[llength $pending]} {
    set folder [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path] && [file type $path] ne "link"} {
            lappend pending $path
        } else {
            lappend kit_files [string range $path [string length $kit]+1 end]
        }
    }
}
foreach name $kit_files {
    if {$name in $trimmed_files} continue
    if {![file exists $platform/$name]} {
        fail "$name is missing from the copy"
    } elseif {[read_bytes $platform/$name] ne [read_bytes $kit/$name]} {
        fail "$name differs from the kit's"
    }
}

if {$failures} {
    puts stderr "check_stack: FAIL ($failures)"
    exit 1
}
puts "check_stack: PASS, no layer above M7 in [llength $trimmed_files] trimmed files, [llength $kit_files] kit files otherwise unchanged"
