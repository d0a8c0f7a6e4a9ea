# afg_port views for the top: abstract LEF and one Liberty view per mode and corner a session
source flow/afg_port/setup.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/afg_port"}]
set odb [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : [stage_file afg_port final]}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "build/afg_port/final.spef"}]
if {$mode ni {func shift}} {
    error "MODE $mode is neither func nor shift"
}
set name [expr {$mode eq "func" ? "afg_port_$corner" : "afg_port_${mode}_$corner"}]
set view $out_dir/$name.lib

read_kit_lefs
read_kit_liberty $corner
read_db $odb

# write_timing_model adds the clock port's driving cell to every arc, so the views are written without it.
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "core_clk"} {
            lappend ports $port
        }
    }
    kit_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
# CI writes early views from the placed database, which has no tree and no parasitics (VIEW_SPEF empty).
if {$spef ne ""} {
    set ::clock_tree_built 1
    read_spef $spef
}
read_sdc constraints/afg_port.$mode.sdc

# mean register clock latency, which the top's tree balances its own registers against
if {$mode eq "func"} {
    set channel [open $out_dir/afg_port_$corner.latency w]
    puts $channel [format %.2f [mean_clock_arrival core_clk]]
    close $channel
}

write_timing_model -library_name $name -cell_name afg_port $view

# write_timing_model sets the derates aside. The top derates a view's delay arcs like its own cells, but takes a
# setup or hold value as written, so the checks lose the partition's derates on the data and on the clock tree
# inside (about 19 ps at SS). Each check is therefore written again with the margin of the derated paths.

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# {pin check clock_edge input_edge} margin: the largest over the registers that the input reaches, with data
# counted from the pin (without the driving cell's delay, which the top's own driver replaces)
proc derated_margins {} {
    set margins {}
    foreach port [get_ports -filter "direction == input"] {
        set pin [get_full_name $port]
        if {$pin eq "core_clk"} {
            continue
        }
        foreach input_edge {rise fall} {
            foreach delay {max min} {
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                set ends [find_timing_paths -path_delay $delay -${input_edge}_from $port -group_path_count 100000 \
                    -endpoint_path_count 1]
                foreach path_end $ends {
                    if {![$path_end is_check]} {
                        continue
                    }
                    set first [lindex [get_property $path_end points] 0]
                    if {[get_full_name [get_property $first pin]] ne $pin} {
                        continue
                    }
                    set data [expr {[ps [$path_end data_arrival_time]] - [get_property $first arrival]}]
                    set clock [ps [$path_end target_clk_delay]]
                    set check_time [ps [$path_end margin]]
                    if {$check eq "setup"} {
                        set margin [expr {$data - $clock + $check_time}]
                    } else {
                        set margin [expr {$clock - $data + $check_time}]
                    }
                    set clock_edge [expr {[[$path_end target_clk_edge] transition] in {^ rise} ? "rising" : "falling"}]
                    set key [list $pin $check $clock_edge $input_edge]
                    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                        dict set margins $key $margin
                    }
                }
            }
        }
    }
    return $margins
}
set margins [derated_margins]

# the view again, checks with the derated margins
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set written {}
set pin ""
set group {}
set kind ""
set edge ""
set replaced 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set group [list $line]
        set kind ""
        lappend written $line
        continue
    }
    if {[llength $group]} {
        regexp {timing_type\s*:\s*(\w+)} $line -> kind
        if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template] && $template ne "scalar"
                && [regexp {^(setup|hold)_} $kind]} {
            error "$pin: $kind table $template is not scalar, so one derated margin can't replace it"
        }
        if {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]
            && [regexp {^(setup|hold)_(rising|falling)$} $kind -> check clock_edge]} {
            set key [list $pin $check $clock_edge $edge]
            if {![dict exists $margins $key]} {
                error "no derated $check path from $pin ($edge) for the $clock_edge edge, which the view has"
            }
            set line $head[format %.5f [dict get $margins $key]]$tail
            incr replaced
        }
        lappend group $line
        lappend written $line
        # the group's closing brace, at the indent of its opening line
        regexp {^(\s*)} [lindex $group 0] -> indent
        if {$line eq "$indent\}"} {
            set group {}
        }
        continue
    }
    lappend written $line
}
set channel [open $view w]
puts -nonewline $channel [join $written \n]
close $channel
puts "abstract: $view, $replaced checks derated"

# Early derate of the view's clock-to-output arcs
# write_timing_model writes each clock-to-output arc from the partition's latest path, without derates, and the
# top derates that arc early like its own cells. The partition's earliest path to the same pin is shorter than
# the latest by more than the derates' 5% each way, since the kit's minimum pin capacitances and the slews that
# follow from them shorten every stage (init_done at the slow corner on S8: 451.3 ps early against 524.9 late,
# where 0.95 and 1.05 of one delay give 474.9 and 524.9). With 0.95 on the arc, hold out of the partition read
# up to 26.5 ps better than flat timing on T16. So the smallest ratio of each output's earliest arrival (the
# SDC's derates in place) to its arc (derates set aside, as the model writes it) is the early derate that puts
# every arc at or under the partition's own earliest path; the top's SDC sets it on the view's cells.
proc output_arrivals {delay} {
    set arrivals {}
    foreach port [get_ports -filter "direction == output"] {
        foreach edge {rise fall} {
            set path_end [find_timing_paths -path_delay $delay -${edge}_to $port]
            if {![llength $path_end]} {
                continue
            }
            set arrival [ps [$path_end data_arrival_time]]
            set name [get_full_name $port]
            if {![dict exists $arrivals $name]
                || ($delay eq "min" ? $arrival < [dict get $arrivals $name] : $arrival > [dict get $arrivals $name])} {
                dict set arrivals $name $arrival
            }
        }
    }
    return $arrivals
}
set earliest [output_arrivals min]
unset_timing_derate
set latest [output_arrivals max]
set early_derate 1.0
set early_pin ""
dict for {pin_name arc} $latest {
    if {![dict exists $earliest $pin_name] || $arc <= 0.0} {
        error "$pin_name: no early path, or a clock-to-output arc of $arc ps"
    }
    set ratio [expr {[dict get $earliest $pin_name] / $arc}]
    if {$ratio < $early_derate} {
        set early_derate $ratio
        set early_pin $pin_name
    }
}
if {![dict size $latest] || $early_derate < 0.8} {
    error "early derate $early_derate from [dict size $latest] outputs lies under 0.8"
}
# never less derate than the SDC's own 5% (with no parasitics, in CI, the ratio can reach 0.95)
if {$early_derate > 0.95} {
    set early_derate 0.95
}
# rounded down, so that no arc reads later than its earliest path
set early_derate [expr {floor($early_derate * 1000.0) / 1000.0}]
set channel [open $out_dir/$name.early_derate w]
puts $channel $early_derate
close $channel
puts "abstract: early derate $early_derate on $view's clock-to-output arcs, set by $early_pin,\
    over [dict size $latest] outputs"

if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/afg_port.lef
}
