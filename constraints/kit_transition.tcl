# KIT LIBERTY
# The least max_transition over every installed SS Liberty file of the kit, so that the grade can
# only tighten the kit's limits. A compressed file is read through zlib, else through gzip. A file
# that cannot be read, or ends early, stops the session.
proc grade_liberty_text {path} {
    if {![string match *.gz $path]} {
        set channel [open $path r]
        set text [read $channel]
        close $channel
        return $text
    }
    if {[info commands zlib] ne ""} {
        set channel [open $path rb]
        zlib push gunzip $channel
        fconfigure $channel -translation auto
        if {[catch {read $channel} text]} {
            close $channel
            error "grade: cannot decompress $path: $text"
        }
        close $channel
        return $text
    }
    if {[catch {exec gzip -dc $path} text]} {
        error "grade: cannot decompress $path: [lindex [split [string trim $text] "\n"] end]"
    }
    return $text
}

proc grade_least_transition_ps {path} {
    set text [grade_liberty_text $path]
    if {![regexp {\}\s*$} $text]} {
        error "grade: $path ends before its library group closes"
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "grade: no time unit in $path"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set least ""
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
        set value [expr {$value * $scale}]
        if {$least eq "" || $value < $least} {
            set least $value
        }
    }
    if {$least eq ""} {
        error "grade: no max_transition in $path"
    }
    return $least
}

if {![info exists ::grade_kit_transition_ps]} {
    if {[info exists ::env(PLATFORM_DIR)]} {
        set grade_kit $::env(PLATFORM_DIR)
    } elseif {[info exists ::env(FLOW_HOME)]} {
        set grade_kit [file join $::env(FLOW_HOME) platforms asap7]
    } else {
        error "grade: neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 Liberty cannot be found"
    }
    set grade_files [glob -nocomplain -directory [file join $grade_kit lib NLDM] \
        asap7sc7p5t_*_LVT_SS_nldm_*.lib* asap7sc7p5t_*_RVT_SS_nldm_*.lib* \
        asap7sc7p5t_*_SLVT_SS_nldm_*.lib* fakeregfile_128x64.lib]
    if {[llength $grade_files] == 0} {
        error "grade: no ASAP7 SS Liberty under $grade_kit"
    }
    set ::grade_kit_transition_ps ""
    foreach path [lsort $grade_files] {
        set least [grade_least_transition_ps $path]
        if {$::grade_kit_transition_ps eq "" || $least < $::grade_kit_transition_ps} {
            set ::grade_kit_transition_ps $least
        }
    }
    puts "grade: kit max_transition $::grade_kit_transition_ps ps, from [llength $grade_files] SS Liberty files"
}
