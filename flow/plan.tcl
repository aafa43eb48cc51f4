# ------------------------------------------------------------------------------
# plan.tcl : floorplan regions, macro columns and pin edges
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

set ::plan_utilization   0.52
set ::plan_aspect_max    1.3
set ::plan_core_margin   2.16
set ::plan_pin_layers    {M4 M5}

# macro corners snap to rows and to the M4 and M5 track pitches
set ::plan_snap_x        0.432
set ::plan_snap_y        0.048

# ------------------------------------------------------------------------------
# Columns, west to east
# ------------------------------------------------------------------------------

# width in um; logic columns share what the macro columns leave, in these shares
set ::plan_columns {
    A        34   macro
    L        80   logic
    B        34   macro
    channel  10   channel
    C        34   macro
    E        48   logic
    G        17   macro
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# group: master, instance pattern, and the numbers in the name that order it
set ::plan_groups {
    posterior  fakeram7_64x256   *posterior*  {bank index}
    message    fakeram7_64x256   *v2c*        {index}
    check      fakeram7_256x256  *            {index}
    generator  fakeram_256x128   *            {}
}

# column, orientation and macros from the south; a macro is group/number/number
# Pins are on the left edge of every fakeram, so pins facing east need MY.
set ::plan_stacks {
    A  MY  {posterior/0/0 posterior/1/0 posterior/0/1 posterior/1/1 posterior/0/2}
    B  R0  {posterior/1/2 message/0 message/1 message/2 message/3}
    C  R0  {check/0 check/1 message/4}
    G  R0  {generator}
}

# keep-out around each stack, and standard cells barred from the channel
set ::plan_halo          2.0
set ::plan_blocked       {channel}

# Gaps (um) between the macros of a stack. Over the macros M6 is the only
# horizontal layer, and it cannot carry the buses across columns B and C on
# top of their own pin nets, so their gaps let the buses cross on M2 and M4.
# Abutted macros left the pins at each joint too close to the VSS pin of the
# macro below, so column A's macros stand 10 M4 tracks apart.
set ::plan_stack_gaps    {A 0.48 B 8.0 C 8.0}

# Beside column B's pin edge a strip of this width (um) beyond the halo holds no
# cells, so that the buses of columns B and C have room to turn into the lanes.
set ::plan_pin_strips    {B 4.0}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# edge, column span (or a share of the edge) and the ports
# The clock enters at the middle of the west edge, which keeps the farthest
# register about 140 um nearer the root than a corner would.
set ::plan_pins {
    left    0.49-0.51 {clk}
    bottom  L      {soft_*}
    bottom  E      {cw_*}
    top     L      {dec_*}
    top     E      {enc_*}
    right   0.55-1.0 {apb_* pclk presetn}
    left    0.90-1.0 {rst_n scan_en test_mode scan_in* scan_out*}
}

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

proc plan_snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# {name {x0 x1}} of every column for a core from x0 to x1, in um
proc plan_columns {x0 x1} {
    set fixed 0.0
    set shares 0.0
    foreach {name width kind} $::plan_columns {
        if {$kind eq "logic"} { set shares [expr {$shares + $width}] } else { set fixed [expr {$fixed + $width}] }
    }
    set spare [expr {$x1 - $x0 - $fixed}]
    set columns {}
    set x $x0
    foreach {name width kind} $::plan_columns {
        if {$kind eq "logic"} { set width [expr {$spare * $width / $shares}] }
        dict set columns $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $columns
}

# the integers in an instance name, in order
proc plan_numbers {name} {
    regexp -all -inline {\d+} $name
}

# {group/number.. inst} of the macros that the groups name, found by master and path
proc plan_find_macros {block} {
    set by_key {}
    set taken {}
    foreach {group master pattern order} $::plan_groups {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name] || $name in $taken} continue
            set numbers {}
            if {[llength $order]} {
                set numbers [lrange [plan_numbers $name] end-[expr {[llength $order] - 1}] end]
            }
            set key [join [concat $group $numbers] /]
            if {[dict exists $by_key $key]} {
                error "$name and [[dict get $by_key $key] getName] both map to $key"
            }
            dict set by_key $key $inst
            lappend taken $name
        }
    }
    return $by_key
}
