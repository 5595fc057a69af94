# Liberty files of the cells and SRAMs, found where sign-off finds them, so
# that synthesis, layout, the own checks and sign-off time one library.
#
# Sign-off reads the cells' Liberty from the flow platform's lib folder, and
# each macro's from the first of the platform's lib folder and the kit's
# SRAM folder that holds it. One macro view in the platform's folder writes
# its max_capacitance as a quoted string in farads; sign-off reads it through
# a run-time copy with that one line corrected, which is the kit's file byte
# for byte. The query below therefore takes the kit's file wherever the
# platform's copy has such a line, and never copies a file.

namespace eval liberty {
    variable platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    variable kit_sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    # the corners' names as the Liberty files end: cells, then SRAMs
    variable corners [dict create \
        slow {slow_1p08V_125C slow_1p08V_125C} \
        typ {typ_1p20V_25C typ_1p20V_25C} \
        fast {fast_1p32V_m40C fast_1p32V_m55C}]
}

proc liberty::names {corner} {
    variable corners
    if {![dict exists $corners $corner]} {
        error "no corner $corner; corners are [dict keys $corners]"
    }
    return [dict get $corners $corner]
}

# the cells' Liberty at one corner (slow, typ or fast)
proc liberty::cells {corner} {
    variable platform_lib
    set file $platform_lib/sg13g2_stdcell_[lindex [names $corner] 0].lib
    if {![file readable $file]} {
        error "no cell Liberty for $corner: $file"
    }
    return $file
}

proc liberty::string_capacitance {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp {max_capacitance\s*:\s*"} $text]
}

# one macro's Liberty at one corner
proc liberty::macro {master corner} {
    variable platform_lib
    variable kit_sram_lib
    set name ${master}_[lindex [names $corner] 1].lib
    set platform_file $platform_lib/$name
    set kit_file $kit_sram_lib/$name
    if {[file readable $platform_file] && ![string_capacitance $platform_file]} {
        return $platform_file
    }
    if {[file readable $kit_file]} {
        return $kit_file
    }
    error "no Liberty for $master at $corner"
}

# the cells' file, then each macro's
proc liberty::files {corner masters} {
    set files [list [cells $corner]]
    foreach master $masters {
        lappend files [macro $master $corner]
    }
    return $files
}
