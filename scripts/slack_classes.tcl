# INPUTS
foreach name {NETLIST SPEF_FILE SDC_FILE LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL slack classes: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(LIB_FILES)] {
    if {![file readable $path]} {
        puts "FAIL slack classes: no file $path"
        exit 1
    }
}
set near_ps [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 120.0}]

# DESIGN
suppress_msg 1212
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tile_router
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# CLASSES
# A path belongs to the first class whose start and end units match, by the first part of the
# register's name or the port. The classes follow the pipeline of doc/plan.rst.
set classes {
    ready      {^die[0-3]_ready$}        {.}
    admission  {.}                       {^input_stage\.setup_ready}
    walker     {^walker\.}               {^walker\.}
    range_edge {^range_stage\.}          {^edge_setup\.}
    tile_test  {^walker\.}               {^tile_test\.}
    edge_setup {^edge_setup\.}           {^(edge_setup|walker)\.}
    die_split  {^die_split\.}            {^queue\[}
    input      {^input_stage\.}          {^range_stage\.}
    config     {^configuration\.}        {^(range_stage\.|queue\[)}
    queue      {^queue\[}                {^queue\[}
    ports_in   {^(setup_|die[0-3]_|scan_|rst_n)} {.}
    ports_out  {.}                       {^(setup_ready|die[0-3]_|scan_out)}
    other      {.}                       {.}
}

proc object_name {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return $name
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# ENDPOINTS
# One path to each endpoint, setup at this corner, every endpoint under NEAR_PS.
foreach {class from to} $classes {
    set count($class) 0
    set worst($class) ""
    set worst_path($class) ""
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $near_ps -sort_by_slack]
foreach path $paths {
    set start [object_name [[[$path path] start_path] pin]]
    set end [object_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    foreach {class from to} $classes {
        if {[regexp $from $start] && [regexp $to $end]} {
            break
        }
    }
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) "$start -> $end"
    }
}

# REPORT
puts [format "%-11s %9s %10s  %s" class endpoints "worst ps" "worst path"]
set total 0
foreach {class from to} $classes {
    set value [expr {$worst($class) eq "" ? "-" : [format "%.1f" $worst($class)]}]
    puts [format "%-11s %9d %10s  %s" $class $count($class) $value $worst_path($class)]
    incr total $count($class)
}
puts [format "%-11s %9d" total $total]
puts "endpoints under $near_ps ps of setup slack"

# PORTS
# Worst setup slack of each port group, from or to the port.
puts [format "%-22s %10s" "port group" "worst ps"]
foreach {group direction pattern} {
    setup_data/valid in {setup_valid setup_data[*]}
    setup_ready out setup_ready
    dieN_ready in {die*_ready}
    dieN_valid/data out {die*_valid die*_data[*]}
    rst_n in rst_n
} {
    set ports [get_ports $pattern]
    if {$direction eq "in"} {
        set path [find_timing_paths -path_delay max -from $ports]
    } else {
        set path [find_timing_paths -path_delay max -to $ports]
    }
    if {$path eq ""} {
        puts "FAIL slack classes: no path $direction $group"
        exit 1
    }
    puts [format "%-22s %10.1f  %s" "$group ($direction)" [expr {[$path slack] * 1e12}] \
        [get_full_name [$path pin]]]
}
puts "PASS slack classes"
