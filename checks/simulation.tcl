# Simulation procedures for the checks

# The kit ships behavioural models of its RVT cells only, each file with its own copy of the shared
# primitives. Write one file in a scratch folder that holds each primitive once and every model,
# fill and tap cells included, under its RVT, LVT and SLVT names, and return it.
proc cell_models {folder} {
    set directory $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set primitives {}
    set modules ""
    foreach model [concat [lsort [glob $directory/asap7sc7p5t_*_RVT_*.v]] [list $directory/empty.v]] {
        set in [open $model]
        set text [read $in]
        close $in

        # keep the first definition of each primitive
        foreach definition [regexp -all -inline {\nprimitive .*?\nendprimitive} $text] {
            regexp {primitive (\w+)} $definition -> name
            if {![dict exists $primitives $name]} {
                dict set primitives $name $definition
            }
        }
        regsub -all {\nprimitive .*?\nendprimitive} $text "\n" text
        append modules $text "\n"
    }

    # write the primitives once and the models three times
    file mkdir $folder
    set file [file join $folder asap7_cells.v]
    set out [open $file w]
    dict for {name definition} $primitives {
        puts $out $definition
    }
    foreach flavour {R L SL} {
        puts $out [regsub -all {_ASAP7_75t_R\M} $modules _ASAP7_75t_$flavour]
    }
    close $out
    return $file
}

# Write a list of files, one a line, for the simulation wrappers.
proc write_list {file paths} {
    set out [open $file w]
    foreach path $paths {
        puts $out $path
    }
    close $out
    return $file
}

# Run a simulation wrapper under a time limit, echo its output and keep it in a log. Return the
# exit status, which is not zero when the wrapper failed or ran out of time.
proc simulate {command top sources cells log seconds args} {
    set out [open $log w]
    set pipe [open |[list timeout $seconds {*}$command $top $sources $cells {*}$args 2>@1]]
    while {[gets $pipe line] >= 0} {
        puts $line
        puts $out $line
    }
    set status [catch {close $pipe}]
    close $out
    return $status
}

# Keep scratch files under the build folder, or where CHECKS_WORK points.
set work_base [file join [file dirname [file dirname [file normalize [info script]]]] build checks]
if {[info exists ::env(BUILD)]} {
    set work_base [file join [file normalize $::env(BUILD)] checks]
}
if {[info exists ::env(CHECKS_WORK)]} {
    set work_base [file normalize $::env(CHECKS_WORK)]
}
