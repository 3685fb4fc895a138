# INPUTS
foreach name {NETLIST LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL leakage: $name is not set"
        exit 1
    }
}
if {![file exists $::env(NETLIST)]} {
    puts "FAIL leakage: no netlist at $::env(NETLIST)"
    exit 1
}

# The kit's SIMPLE libraries carry timing groups on output pins, which the reader skips.
suppress_msg 1212
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tile_router

# Leakage of the kit's SS libraries, at their 0.63 V and 100 C. Sign-off's power is read at the
# typical corner and 25 C, where leakage is a few microwatts and does not show the Vt mix.
# State-dependent values are weighted with the default input probability of one half.
set scene [sta::cmd_scene]

# LEAKAGE BY CLASS
# Taps, fill and decap count as physical cells. A cell of unknown class, or one without a
# Liberty view, stops the report.
set classes {LVT RVT SLVT SRAM physical macro}
foreach class $classes {
    set count($class) 0
    set leakage($class) 0.0
}
set unknown {}
foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {[get_lib_cells -quiet */$cell] eq ""} {
        lappend unknown $cell
        continue
    }
    if {$cell eq "fakeregfile_128x64"} {
        set class macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        set class physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $cell -> suffix]} {
        set class [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    } else {
        lappend unknown $cell
        continue
    }
    incr count($class)
    set leakage($class) [expr {$leakage($class) + [lindex [sta::instance_power $instance $scene] 2]}]
}
if {[llength $unknown] > 0} {
    puts "FAIL leakage: [llength $unknown] cells of no known class or Liberty, such as [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}

# REPORT
set logic 0
set total 0.0
foreach class {LVT RVT SLVT SRAM} {
    incr logic $count($class)
}
foreach class $classes {
    set total [expr {$total + $leakage($class)}]
}
if {$logic == 0} {
    puts "FAIL leakage: no standard cells in $::env(NETLIST)"
    exit 1
}
puts [format "%-9s %7s %7s %11s %7s" class cells share "leakage uW" share]
foreach class $classes {
    set cell_share [expr {$class in {physical macro} ? "" : [format "%.1f%%" [expr {100.0 * $count($class) / $logic}]]}]
    puts [format "%-9s %7d %7s %11.2f %6.1f%%" $class $count($class) $cell_share \
        [expr {$leakage($class) * 1e6}] [expr {$total > 0 ? 100.0 * $leakage($class) / $total : 0.0}]]
}
puts [format "%-9s %7d %7s %11.2f" total [expr {$logic + $count(physical) + $count(macro)}] "" [expr {$total * 1e6}]]
puts "PASS leakage: SS, 0.63 V, 100 C"
