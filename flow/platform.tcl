# M7 platform build

# Take the kit and the output folder
if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "platform: FLOW_HOME is not set"
    exit 1
}
set kit [file join $::env(FLOW_HOME) platforms asap7]
set out [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/platform"}]
set out [file normalize $out]
puts "platform: kit $kit"
puts "platform: writing $out"

# The layers that the cut stack drops
set dropped {V7 M8 V8 M9}

proc fail {message} {
    puts stderr "platform: FAILED: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "missing $path" }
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

# Check that no word of a dropped layer is left
proc check_clean {label text pattern} {
    set left [regexp -all -line -inline -- $pattern $text]
    if {[llength $left]} { fail "$label still names a dropped layer: [lindex $left 0]" }
}

# Mirror the kit

# Link every kit file into a fresh folder, except the four that are edited below.
# The folder can then stand in for the kit as the flow's platform folder.
set edited {lef/asap7_tech_1x_201209.lef rcx_patterns.rules setRC.tcl openRoad/make_tracks.tcl}
if {[file exists $out] && ![file exists [file join $out .platform]] && [llength [glob -nocomplain -directory $out *]]} {
    fail "$out holds files that this script did not write"
}
file delete -force $out
file mkdir $out
write_text [file join $out .platform] "M7 platform folder\n"
set linked 0
foreach entry [lsort [glob -directory $kit -tails *]] {
    if {$entry in $edited} continue
    if {![llength [lsearch -all -glob $edited $entry/*]]} {
        file link -symbolic [file join $out $entry] [file join $kit $entry]
        incr linked
        continue
    }
    file mkdir [file join $out $entry]
    foreach file [lsort [glob -directory [file join $kit $entry] -tails *]] {
        if {"$entry/$file" in $edited} continue
        file link -symbolic [file join $out $entry $file] [file join $kit $entry $file]
        incr linked
    }
}
puts "platform: linked $linked kit files and folders"

# Technology LEF

# Split the LEF into blocks: a LAYER, VIA or VIARULE definition runs to its END line.
# Every other line stands alone.
set source [file join $kit lef asap7_tech_1x_201209.lef]
set original [read_text $source]
set total [regexp -all {\n} $original]
set lines [split $original "\n"]
set kept {}
set removed_lines 0
set found {}
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        lappend kept $line
        continue
    }
    set last $i
    while {$last < $count && ![regexp "^END\\s+[string map {. \\.} $name]\\s*$" [lindex $lines $last]]} {
        incr last
    }
    if {$last == $count} { fail "$source: $kind $name has no END line" }
    set block [lrange $lines $i $last]

    # Drop a dropped layer, and a via or via rule that names one
    set drop 0
    if {$kind eq "LAYER" && $name in $dropped} {
        set drop 1
        lappend found $name
    }
    if {$kind ne "LAYER"} {
        foreach body $block {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body -> layer] && $layer in $dropped} { set drop 1 }
        }
    }
    if {$drop} {
        set size [llength $block]
        incr removed_lines $size
        puts [format "platform: tech LEF: deleted %-7s %-10s %3d lines" $kind $name $size]
    } else {
        lappend kept {*}$block
    }
    set i $last
}
foreach layer $dropped {
    if {$layer ni $found} { fail "$source has no LAYER $layer" }
}
set text [join $kept "\n"]
check_clean "tech LEF" $text {^\s*(LAYER|VIA|VIARULE|END)\s+(V7|M8|V8|M9)\M.*$}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    if {![regexp -line "^LAYER $layer\\s*$" $text]} { fail "tech LEF lost LAYER $layer" }
}
set tech_lef [file join $out lef asap7_tech_1x_201209.lef]
write_text $tech_lef $text
puts "platform: tech LEF: $removed_lines of $total lines deleted, wrote $tech_lef"

# Extraction rules

# Each section starts with a 'Metal N KIND ...' line, whose numbers are routing levels:
# the layer, then the layers over or under it. Levels 8 and 9 are M8 and M9, and 10 is Pad.
# The reader takes the sections by position up to LayerCount, so Pad moves down to level 8,
# as in the cut LEF. A block routed on M1 to M7 then extracts exactly as with the kit's rules.
set source [file join $kit rcx_patterns.rules]
set original [read_text $source]
set total [regexp -all {\n} $original]
if {![regexp -line {^LayerCount 10\s*$} $original]} { fail "$source does not count 10 layers" }
set lines [split $original "\n"]
set kept {}
set removed_lines 0
set removed_sections 0
set renumbered 0
set found {}
set drop 0
foreach line $lines {
    if {[regexp {^Metal\s+(\d+)\s+\S+(.*)$} $line -> level neighbours]} {
        set drop 0
        if {$level in {8 9}} {
            set drop 1
            dict set found $level 1
        }
        foreach number [regexp -all -inline {\d+} $neighbours] {
            if {$number in {8 9}} { set drop 1 }
        }
        if {$drop} {
            incr removed_sections
        } elseif {[regexp {\m10\M} $line]} {
            dict set found 10 1
            regsub -all {\m10\M} $line 8 line
            incr renumbered
        }
    } elseif {[regexp {^(END DensityModel|DensityModel)} $line]} {
        set drop 0
    } elseif {[regexp {^LayerCount 10\s*$} $line]} {
        set line "LayerCount 8"
    }
    if {$drop} {
        incr removed_lines
    } else {
        lappend kept $line
    }
}
foreach level {8 9 10} {
    if {![dict exists $found $level]} { fail "$source has no Metal $level section" }
}
set text [join $kept "\n"]
check_clean "extraction rules" $text {^Metal\s+9\M.*$|^Metal\s+\d+\s+\S+.*\m(9|10)\M.*$}
set rules [file join $out rcx_patterns.rules]
write_text $rules $text
puts "platform: extraction rules: deleted $removed_sections sections of M8 or M9, $removed_lines of $total lines"
puts "platform: extraction rules: moved Pad from level 10 to 8 in $renumbered section headers and LayerCount, wrote $rules"

# Routing layer settings

# Delete the lines that name a dropped layer, in each settings file
foreach {name pattern} {
    setRC.tcl {^\s*set_layer_rc\s+-(layer|via)\s+(V7|M8|V8|M9)\M}
    openRoad/make_tracks.tcl {^\s*make_tracks\s+(V7|M8|V8|M9)\M}
} {
    set source [file join $kit $name]
    set original [read_text $source]
    set total [regexp -all {\n} $original]
    set lines [split $original "\n"]
    set kept {}
    set deleted {}
    foreach line $lines {
        if {[regexp -- $pattern $line]} {
            lappend deleted $line
        } else {
            lappend kept $line
        }
    }
    if {![llength $deleted]} { fail "$source names none of $dropped" }
    set text [join $kept "\n"]
    check_clean $name $text {^[^#]*\m(V7|M8|V8|M9)\M.*$}
    set target [file join $out $name]
    write_text $target $text
    foreach line $deleted { puts "platform: [file tail $name]: deleted '[string trim $line]'" }
    puts "platform: [file tail $name]: [llength $deleted] of $total lines deleted, wrote $target"
}

# Cell, macro and Liberty lists

# Find one kit file, and fail if it is not there
proc kit_file {kit relative} {
    set path [file join $kit $relative]
    if {![file readable $path]} { fail "missing kit file $path" }
    return $path
}

set macros {fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64}
set tags {LVT L SLVT SL RVT R}
set corners {slow SS typical TT fast FF}

set lists {}
dict set lists tech_lef $tech_lef
dict set lists rcx_rules $rules
dict set lists set_rc_tcl [file join $out setRC.tcl]
dict set lists make_tracks_tcl [file join $out openRoad make_tracks.tcl]
dict set lists tapcell_tcl [kit_file $kit openRoad/tapcell.tcl]

# Collect the cells of each threshold voltage
# RVT is listed for the clock gate cell that the RTL instantiates.
foreach {vt tag} $tags {
    set suffix [string tolower $vt]
    dict set lists cell_lef_$suffix [kit_file $kit lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    dict set lists cell_gds_$suffix [kit_file $kit gds/asap7sc7p5t_28_${tag}_220121a.gds]
    foreach {corner code} $corners {
        set files {}
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files [kit_file $kit lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release]
        }
        dict set lists liberty_${corner}_$suffix $files
    }
}

# Collect the macros' views, which are typical only
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [kit_file $kit lef/$macro.lef]
    lappend macro_libs [kit_file $kit lib/NLDM/$macro.lib]
}
dict set lists macro_lef $macro_lefs
dict set lists macro_liberty $macro_libs

# Write the lists for make and for Tcl
set make_text "# Generated by flow/platform.tcl from $kit; do not edit\n"
set tcl_text "# Generated by flow/platform.tcl from $kit; do not edit\n"
dict for {name value} $lists {
    append make_text "PLATFORM_[string toupper $name] = [join $value { }]\n"
    append tcl_text "set platform_$name [list $value]\n"
}
write_text [file join $out files.mk] $make_text
write_text [file join $out files.tcl] $tcl_text
puts "platform: wrote [dict size $lists] lists to files.mk and files.tcl"
puts "platform: done"
