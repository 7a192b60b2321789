#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh trim_stack.tcl KIT_PLATFORM_DIR OUT_DIR TOP_LAYER"
    exit 2
}
lassign $argv kit out top_layer

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# FRESH COPY OF THE KIT PLATFORM
file delete -force $out
file mkdir [file dirname $out]
file copy $kit $out

# TECHNOLOGY LEF
# Every layer after the top layer goes, and with it every via and via rule that
# names one of those layers.
set tech_lef $out/lef/asap7_tech_1x_201209.lef
set kept {}
set dropped_layers {}
set dropped_vias {}
set routing_count 0
set above_top 0
set block {}
set block_name {}
set block_kind {}
foreach line [split [read_text $tech_lef] \n] {
    if {$block_name eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] && ![string match *\;* $line]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} continue

    if {$block_kind eq "LAYER"} {
        if {$above_top} {
            lappend dropped_layers $block_name
        } else {
            lappend kept {*}$block
            if {[lsearch -regexp $block {^\s*TYPE\s+ROUTING\s*;}] >= 0} { incr routing_count }
        }
        if {$block_name eq $top_layer} { set above_top 1 }
    } else {
        set uses_dropped 0
        foreach inner $block {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $dropped_layers} { set uses_dropped 1 }
        }
        if {$uses_dropped} {
            lappend dropped_vias "$block_kind $block_name"
        } else {
            lappend kept {*}$block
        }
    }
    set block_name {}
}
if {!$above_top} {
    puts stderr "trim_stack: layer $top_layer not found in $tech_lef"
    exit 1
}
write_text $tech_lef [join $kept \n]
puts "trim_stack: layers removed: $dropped_layers"
puts "trim_stack: vias removed: [join $dropped_vias {, }]"

# ROUTING TRACKS
set tracks $out/openRoad/make_tracks.tcl
set kept {}
foreach line [split [read_text $tracks] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $dropped_layers} continue
    lappend kept $line
}
write_text $tracks [join $kept \n]

# LAYER AND VIA RC FOR THE ESTIMATES
set rc_script $out/setRC.tcl
set kept {}
foreach line [split [read_text $rc_script] \n] {
    if {[regexp {\-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $dropped_layers} continue
    lappend kept $line
}
write_text $rc_script [join $kept \n]

# EXTRACTION RULES
# The rules number metals from M1 up. A table goes if its own metal or a metal
# that it lies under is above the top layer.
set rules $out/rcx_patterns.rules
set kept {}
set dropping 0
foreach line [split [read_text $rules] \n] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend kept "LayerCount $routing_count"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
        set dropping [expr {$metal > $routing_count}]
        if {[regexp {UNDER\s+(\d+)} $rest -> under] && $under > $routing_count} { set dropping 1 }
    } elseif {[regexp {^END DensityModel} $line]} {
        set dropping 0
    }
    if {!$dropping} { lappend kept $line }
}
write_text $rules [join $kept \n]
puts "trim_stack: extraction rules cut to $routing_count metals"
