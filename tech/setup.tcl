# ------------------------------------------------------------------------------
# setup.tcl : tightened ASAP7 set-up written from the kit
# ------------------------------------------------------------------------------

lassign $argv platform_dir out_dir fitted_rc
if {$platform_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: tclsh setup.tcl PLATFORM_DIR OUT_DIR \[FITTED_RC.tcl\]"
    exit 2
}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Choices
# ------------------------------------------------------------------------------

# Vt flavours by use, with the kit's file tag and cell suffix
set vt_tag         {LVT L RVT R SLVT SL}
set synth_vts      {LVT RVT}
set layout_vts     {LVT RVT SLVT}
set clock_vt       SLVT
set slvt_cap       0.25

# clock tree cells, by base name
set clock_buffers  {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set clock_inverters {INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}

# setup margin in ps that each pre-route stage keeps above zero slack
set stage_margins {
    floorplan   100
    place        70
    cts          40
    grt          25
}

# one routing track in reserved_every on the reserved layer is left to the top level
set reserved_layer  M7
set reserved_every  3
set reserved_phase  2

# ------------------------------------------------------------------------------
# Kit reading
# ------------------------------------------------------------------------------

proc read_text {path} {
    if {[file extension $path] eq ".gz"} {
        return [exec gzip -dc $path]
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# {cell {kind K pins {P ..}} ..}, kind being logic, flop, latch or gate
proc liberty_cells {path} {
    set cell ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            set kind($cell) logic
            set pins($cell) {}
        } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
            lappend pins($cell) $pin
        } elseif {$cell ne "" && [regexp {^\s*ff\s*\(} $line]} {
            set kind($cell) flop
        } elseif {$cell ne "" && [regexp {^\s*latch\s*\(} $line]} {
            set kind($cell) latch
        } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell} $line]} {
            set kind($cell) gate
        }
    }
    set cells {}
    foreach cell [array names kind] {
        dict set cells $cell [dict create kind $kind($cell) pins $pins($cell)]
    }
    return $cells
}

proc find_lib {platform_dir group vt corner} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    set found [lsort [lsearch -all -inline -not $found *250407*]]
    if {![llength $found]} { error "no $group $vt $corner library under $platform_dir" }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

set platform_dont_use {}
set config [read_text $platform_dir/config.mk]
foreach {-> words} [regexp -all -inline {DONT_USE_CELLS\s*\+?=\s*([^\n]*)} $config] {
    lappend platform_dont_use {*}$words
}

set dont_use       $platform_dont_use
set non_scan_kept  {}
set scan_map       {}
set clock_cells    {}
set slvt_cells     {}

foreach vt $layout_vts {
    set suffix ASAP7_75t_[dict get $vt_tag $vt]
    set sequential [liberty_cells [find_lib $platform_dir SEQ $vt SS]]

    # a flop keeps a scan twin of its edge, drive and output pins, or it goes
    dict for {cell info} $sequential {
        set pins [dict get $info pins]
        switch [dict get $info kind] {
            latch { lappend dont_use $cell }
            flop {
                if {"SI" in $pins} continue
                if {"RESETN" in $pins || "SETN" in $pins} {
                    lappend non_scan_kept $cell
                    continue
                }
                if {![regexp {^DFF([HL])Q(N?)x(\d+)_} $cell -> edge inverted drive]} {
                    lappend dont_use $cell
                    continue
                }
                set twin SDF${edge}x${drive}_$suffix
                set outputs [lsearch -all -inline -regexp $pins {^QN?$}]
                if {[dict exists $sequential $twin]
                    && [lsearch -all -inline -regexp [dict get $sequential $twin pins] {^QN?$}] eq $outputs} {
                    dict set scan_map $cell $twin
                } else {
                    lappend dont_use $cell
                }
            }
        }
    }

    if {$vt eq $clock_vt} {
        set buffers [liberty_cells [find_lib $platform_dir INVBUF $vt SS]]
        foreach base [concat $clock_buffers $clock_inverters] {
            if {[dict exists $buffers ${base}_$suffix]} { lappend clock_cells ${base}_$suffix }
        }
    }
    if {$vt eq "SLVT"} { lappend slvt_cells *_$suffix }
}

set synth_dont_use [concat $dont_use $slvt_cells]

# ------------------------------------------------------------------------------
# Layer RC
# ------------------------------------------------------------------------------

# kit values, then the block fit where one exists
set rc_lines {}
foreach line [split [read_text $platform_dir/setRC.tcl] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        dict set rc_lines layer $layer [list $res $cap]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
        dict set rc_lines via $via $res
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> res cap]} {
        dict set rc_lines signal [list $res $cap]
    }
}
set rc_source "kit $platform_dir/setRC.tcl"
if {$fitted_rc ne "" && ![file exists $fitted_rc]} {
    puts stderr "setup.tcl: no layer RC fit at $fitted_rc"
    exit 1
}
if {$fitted_rc ne ""} {
    foreach line [split [read_text $fitted_rc] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
            dict set rc_lines layer $layer [list $res $cap]
        } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> res cap]} {
            dict set rc_lines signal [list $res $cap]
        }
    }
    set rc_source "kit, with layers fitted in $fitted_rc"
}

# M8 and M9 carry no resistance in the kit, which stops drop analysis
foreach {layer res} {M8 8.4e-3 M9 8.9e-3} {
    if {![dict exists $rc_lines layer $layer]} { dict set rc_lines layer $layer [list $res 0.0] }
}

set out [open $out_dir/layer_rc.tcl w]
puts $out "# ------------------------------------------------------------------------------"
puts $out "# layer_rc.tcl : pre-route wire RC, written by setup.tcl"
puts $out "# ------------------------------------------------------------------------------"
puts $out "# from the $rc_source\n"
dict for {layer values} [dict get $rc_lines layer] {
    lassign $values res cap
    if {$cap == 0.0} {
        puts $out [format "set_layer_rc -layer %-3s -resistance %-12s" $layer $res]
    } else {
        puts $out [format "set_layer_rc -layer %-3s -resistance %-12s -capacitance %s" $layer $res $cap]
    }
}
puts $out ""
dict for {via res} [dict get $rc_lines via] {
    puts $out [format "set_layer_rc -via   %-3s -resistance %s" $via $res]
}
puts $out "\n# clock nets run on M5 and above, not at the kit's 51 ohm/um average"
lassign [dict get $rc_lines signal] res cap
puts $out "set_wire_rc -signal -resistance $res -capacitance $cap"
puts $out "set_wire_rc -clock -layer M5"
close $out

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------

set out [open $out_dir/stage_margins.tcl w]
puts $out "# ------------------------------------------------------------------------------"
puts $out "# stage_margins.tcl : setup margin of each pre-route stage"
puts $out "# ------------------------------------------------------------------------------\n"
puts $out "# ps kept above zero slack at each stage, for the slack that extraction takes"
puts $out "array set ::stage_setup_margin {"
foreach {stage margin} $stage_margins {
    puts $out [format "    %-10s %4d" $stage $margin]
}
puts $out "}"
close $out

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

set out [open $out_dir/reserve_tracks.tcl w]
puts $out "# ------------------------------------------------------------------------------"
puts $out "# reserve_tracks.tcl : top-level share of $reserved_layer tracks"
puts $out "# ------------------------------------------------------------------------------\n"
puts $out "set ::reserved_layer $reserved_layer"
puts $out "set ::reserved_every $reserved_every"
puts $out "set ::reserved_phase $reserved_phase"
puts $out {
# x of the reserved tracks in DBU, from the grid as made or as split
proc reserved_tracks {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::reserved_layer]
    set grid [$block findTrackGrid $layer]
    set origins {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] origin count step
        lappend origins $origin
    }
    set first [tcl::mathfunc::min {*}$origins]
    if {[llength $origins] > 1} {
        set step [expr {$step / $::reserved_every}]
        if {$::reserved_phase == 0} { set first [expr {$first - $step}] }
    }
    set last [[$block getDieArea] xMax]
    set xs {}
    for {set x [expr {$first + $::reserved_phase * $step}]} {$x <= $last} {incr x [expr {$step * $::reserved_every}]} {
        lappend xs $x
    }
    return $xs
}

# keep every track but the reserved ones, so that no router uses them
proc reserve_tracks {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::reserved_layer]
    set grid [$block findTrackGrid $layer]
    if {[$grid getNumGridPatternsX] != 1} {
        utl::warn FLW 901 "$::reserved_layer tracks are already split"
        return
    }
    lassign [$grid getGridPatternX 0] start count step
    set y_patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend y_patterns [$grid getGridPatternY $i]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    set kept 0
    for {set offset 0} {$offset < $::reserved_every} {incr offset} {
        if {$offset == $::reserved_phase} continue
        set lines [expr {($count - $offset + $::reserved_every - 1) / $::reserved_every}]
        $grid addGridPatternX [expr {$start + $offset * $step}] $lines [expr {$step * $::reserved_every}]
        incr kept $lines
    }
    foreach pattern $y_patterns {
        $grid addGridPatternY {*}$pattern
    }
    utl::info FLW 902 "$::reserved_layer: $kept of $count tracks kept for the block"
}}
close $out

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

set out [open $out_dir/scan_twins.tcl w]
puts $out "# ------------------------------------------------------------------------------"
puts $out "# scan_twins.tcl : scan flop for each plain flop"
puts $out "# ------------------------------------------------------------------------------\n"
puts $out "array set ::scan_twin {"
dict for {cell twin} $scan_map {
    puts $out [format "    %-26s %s" $cell $twin]
}
puts $out "}"
puts $out "set ::non_scan_flops {$non_scan_kept}"
close $out

# ------------------------------------------------------------------------------
# Make variables
# ------------------------------------------------------------------------------

proc libs_for {platform_dir vts corner} {
    set files {}
    foreach vt $vts {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend files [find_lib $platform_dir $group $vt $corner]
        }
    }
    return $files
}

set out [open $out_dir/tech.mk w]
puts $out "# ------------------------------------------------------------------------------"
puts $out "# tech.mk : cell lists and files of the tightened set-up"
puts $out "# ------------------------------------------------------------------------------\n"
puts $out "TECH_DIR           := [file normalize $out_dir]"
puts $out "TECH_LAYOUT_VT     := $layout_vts"
puts $out "TECH_SYNTH_VT      := $synth_vts"
puts $out "TECH_SLVT_CAP      := $slvt_cap"
puts $out "TECH_DONT_USE      := [lsort -unique $dont_use]"
puts $out "TECH_SYNTH_DONT_USE:= [lsort -unique $synth_dont_use]"
puts $out "TECH_CLOCK_CELLS   := $clock_cells"
puts $out "TECH_SYNTH_LIBS    := [libs_for $platform_dir $synth_vts SS]"
puts $out "TECH_LAYER_RC      := [file normalize $out_dir/layer_rc.tcl]"
puts $out "TECH_MARGINS       := [file normalize $out_dir/stage_margins.tcl]"
puts $out "TECH_RESERVE       := [file normalize $out_dir/reserve_tracks.tcl]"
puts $out "TECH_SCAN_TWINS    := [file normalize $out_dir/scan_twins.tcl]"
close $out

puts "setup: [llength [lsort -unique $dont_use]] dont-use patterns, [dict size $scan_map] scan twins, [llength $clock_cells] clock cells"
