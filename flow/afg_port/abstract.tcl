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

# write_timing_model adds the clock port's driving cell to every arc, so the views are written without it. The data
# inputs get no driving cell either: each check is written below as a table over the slew at its pin, which the
# top's own driver and wire then decide (a driving cell would fix one slew for every pin).
proc set_driving_cell {args} {
}
# CI writes early views from the placed database, which has no tree and no parasitics (VIEW_SPEF empty).
if {$spef ne ""} {
    set ::clock_tree_built 1
    read_spef $spef
}
read_sdc constraints/afg_port.$mode.sdc
# The clock pin's slew as the top drives it: an ICGx2 into the pin buffer alone, 22 to 27 ps at SS and 12 to 13 ps
# at FF on T17's top with P13's partition. The views' clock-to-output arcs, checks and latency take it; at no
# slew the pin buffer read about 4 ps fast, and hold into the partitions 5 ps better than flat at SS.
set clock_pin_slew [dict get {SS 25 TT 18 FF 12} $corner]
set_input_transition $clock_pin_slew [get_ports core_clk]
# The outputs carry no load of their own here, so that each output's load is its net alone, at which the view's
# clock-to-output arcs are set to the timed paths below.
set_load 0 [all_outputs]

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

# Each check as a table over the data pin's slew (ps). With the partition SDC's BUFx4 as the one driver, the
# checks held for about 20 ps at the pin, while the top drives some partition pins with 110 to 120 ps at SS: the
# partition's first input buffer is then slower, and setup into the partitions read up to 24.1 ps better with
# the views than flat on T17 (u_port6/exp_slot[0]). The points span the top's slew limit (320 ps).
set check_slews {5 20 40 70 110 160 240 320}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "core_clk"} {
        lappend data_inputs $port
    }
}
set margins {}
foreach slew $check_slews {
    set_input_transition $slew $data_inputs
    dict for {key margin} [derated_margins] {
        dict lappend margins $key [format %.5f $margin]
    }
}
dict for {key values} $margins {
    if {[llength $values] != [llength $check_slews]} {
        error "[join $key]: [llength $values] derated margins for [llength $check_slews] slews"
    }
}
set slew_index [join [lmap slew $check_slews {format %.5f $slew}] ", "]

# Each input pin's load, least and most. write_timing_model gives the most alone, which the top then takes for its
# hold paths too, while flat timing there takes the kit's minimum pin capacitances (about 20% less on port_rst):
# the top's driver read 4 ps slower than flat into u_port4's reset on P13 at SS. The view gives both as a range.
set input_caps {}
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
        error "input [get_full_name $port] has no net of its name"
    }
    set range {}
    foreach min_max {min max} {
        lappend range [format %.5f [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $min_max]]]
    }
    dict set input_caps [get_full_name $port] $range
}

# Each output's earliest arrival by edge with the SDC's derates, and its latest without them, as the model takes it
proc output_arrivals {delay} {
    set arrivals {}
    foreach port [get_ports -filter "direction == output"] {
        foreach edge {rise fall} {
            set path_end [find_timing_paths -path_delay $delay -${edge}_to $port]
            if {[llength $path_end]} {
                dict set arrivals [list [get_full_name $port] $edge] [ps [$path_end data_arrival_time]]
            }
        }
    }
    return $arrivals
}
set earliest [output_arrivals min]
unset_timing_derate
set latest [output_arrivals max]
set output_loads {}
foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
        error "output [get_full_name $port] has no net of its name"
    }
    dict set output_loads [get_full_name $port] \
        [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}

# a table's value at x, straight between its points and beyond its ends
proc table_value {index values x} {
    set last [expr {[llength $index] - 1}]
    set i 0
    while {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Early clock-to-output arcs
# write_timing_model writes each clock-to-output arc from the partition's latest path, and the top derates it early
# by 0.95 like its own cells. The earliest path to an output is 7 to 10% shorter than the latest, by a different
# amount at each output, so no one derate fits them all (the smallest ratio, at init_done, left hold out of the
# other outputs up to 9.1 ps pessimistic on T17's top). Each arc therefore gets an early twin, whose tables are
# the latest ones scaled so that 0.95 of them gives the earliest path at the output's own load. The twin's
# condition is the clock pin, which the top never holds at 1, so OpenSTA keeps both arcs and takes the later
# for setup and the earlier for hold. The unconditional arc is the latest under any case analysis.
set view_derate 0.95
set early_scales {}
dict for {key arc} $latest {
    if {![dict exists $earliest $key] || $arc <= 0.0} {
        error "[join $key]: no early path, or a clock-to-output arc of $arc ps"
    }
    dict set early_scales $key [expr {min(1.0, [dict get $earliest $key] / ($view_derate * $arc))}]
}

# The clock-to-output arcs of write_timing_model read 7 to 9 ps later than the partition's own latest path at the
# same load (exp_last on P13 at SS: 378.97 ps at 2.88 fF, against 371.59 ps timed at 3.08 fF), and setup out of
# the partitions read 8 to 10 ps worse than flat on T17's top. The cause inside write_timing_model was not found;
# it comes with the parasitics, since on a placed database without them the tables already pass through the
# timed paths (CI: moved by 0.00 ps).
# Each cell_rise and cell_fall table is therefore moved, whole, to pass through the timed latest path at the
# output's own load; its slope over the load, from the driving cell, stays.
# the view again, checks with the derated margins clock-to-output arcs at the timed paths, and input loads as
# ranges
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set written {}
set pin ""
set group {}
set kind ""
set edge ""
set replaced 0
set ranged 0
set early_arcs 0
set moved {}
set arc_edge ""
set arc_index {}
set template_written 0
foreach line $lines {
    # the checks' template, ahead of the model's own
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
        lappend written "${indent}lu_table_template(afg_check_slew) \{" \
            "${indent}  variable_1 : constrained_pin_transition;" "${indent}  index_1(\"$slew_index\");" "${indent}\}"
        set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    }
    # a bus's own attributes belong to no pin
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {![llength $group] && [dict exists $input_caps $pin]
            && [regexp {^(\s*)capacitance\s*:\s*([-+0-9.eE]+);} $line -> indent cap]} {
        lassign [dict get $input_caps $pin] least most
        if {abs($cap - $most) > 0.01} {
            error "$pin: the view's capacitance $cap fF is not the net's largest load, $most fF"
        }
        lappend written $line "${indent}rise_capacitance_range ($least, $most);" \
            "${indent}fall_capacitance_range ($least, $most);"
        incr ranged
        continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set group [list $line]
        set early_group [list $line]
        set kind ""
        set arc_edge ""
        lappend written $line
        continue
    }
    if {[llength $group]} {
        regexp {timing_type\s*:\s*(\w+)} $line -> kind
        if {[regexp {^(\s*)(rise|fall)_constraint\((\w+)\)(.*)$} $line -> indent edge template tail]
                && [regexp {^(setup|hold)_} $kind]} {
            if {$template ne "scalar"} {
                error "$pin: $kind table $template is not scalar, so the derated margins can't replace it"
            }
            set line "$indent${edge}_constraint(afg_check_slew)$tail"
        }
        if {$kind in {rising_edge falling_edge} && [regexp {^\s*cell_(rise|fall)\(} $line -> arc_edge]} {
            set arc_index {}
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set arc_edge ""
        }
        if {$arc_edge ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> arc_values]} {
            set arc_index [split [string map {" " ""} $arc_values] ,]
        }
        if {$arc_edge ne "" && [regexp {^(\s*)values\("([^"]+)("\);.*)$} $line -> indent values tail]} {
            set key [list $pin $arc_edge]
            if {![dict exists $latest $key] || [llength $arc_index] < 2 || [dict exists $moved $key]} {
                error "$pin: a $arc_edge clock-to-output table without its index, without a timed path, or twice"
            }
            set values [split [string map {" " ""} $values] ,]
            set shift [expr {[dict get $latest $key] - [table_value $arc_index $values [dict get $output_loads $pin]]}]
            dict set moved $key $shift
            set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
            set scale [dict get $early_scales $key]
            set early_line "${indent}values(\"[join [lmap value $values \
                {format %.5f [expr {($value + $shift) * $scale}]}] ,]$tail"
            set arc_edge ""
        }
        if {[regexp {^(\s*)values\("([^"]+)("\);.*)$} $line -> indent values tail]
            && [regexp {^(setup|hold)_(rising|falling)$} $kind -> check clock_edge]} {
            set key [list $pin $check $clock_edge $edge]
            if {![dict exists $margins $key]} {
                error "no derated $check path from $pin ($edge) for the $clock_edge edge, which the view has"
            }
            lappend group "${indent}index_1(\"$slew_index\");"
            lappend written "${indent}index_1(\"$slew_index\");"
            set line "${indent}values(\"[join [dict get $margins $key] {, }]$tail"
            incr replaced
        }
        lappend group $line
        lappend written $line
        if {[info exists early_line]} {
            lappend early_group $early_line
            unset early_line
        } else {
            lappend early_group $line
        }
        # the group's closing brace, at the indent of its opening line
        regexp {^(\s*)} [lindex $group 0] -> indent
        if {$line eq "$indent\}"} {
            if {$kind in {rising_edge falling_edge}} {
                lappend written [lindex $early_group 0] "$indent  when : \"core_clk\";" \
                    "$indent  sdf_cond : \"core_clk == 1'b1\";" {*}[lrange $early_group 1 end]
                incr early_arcs
            }
            set group {}
        }
        continue
    }
    lappend written $line
}
if {[dict size $moved] != [dict size $latest]} {
    error "[dict size $moved] clock-to-output tables moved, for [dict size $latest] timed output edges"
}
set largest_shift 0.0
dict for {key shift} $moved {
    if {abs($shift) > abs($largest_shift)} {
        set largest_shift $shift
        set largest_key $key
    }
}
if {$ranged != [dict size $input_caps]} {
    error "$ranged of [dict size $input_caps] input pins got a load range"
}
if {!$template_written} {
    error "$view has no lu_table_template, ahead of which the checks' template goes"
}
set channel [open $view w]
puts -nonewline $channel [join $written \n]
close $channel
puts "abstract: $view, $replaced checks derated, as tables over [llength $check_slews] data slews,\
    $ranged input loads as ranges, [dict size $moved] clock-to-output tables moved by up to\
    [format %.2f $largest_shift] ps ([join $largest_key])"

# early arcs against the timed output edges
if {![dict size $latest] || $early_arcs * 2 != [dict size $latest]} {
    error "$early_arcs early arcs for [dict size $latest] timed output edges"
}
set lowest_scale 2.0
set highest_scale 0.0
dict for {key scale} $early_scales {
    if {$scale < $lowest_scale} {
        set lowest_scale $scale
        set lowest_key $key
    }
    if {$scale > $highest_scale} {
        set highest_scale $scale
        set highest_key $key
    }
}
if {$lowest_scale < 0.85} {
    error "early arc of [join $lowest_key] scaled to $lowest_scale of its latest path"
}
puts "abstract: $early_arcs early arcs, scaled by [format %.4f $lowest_scale] ([join $lowest_key]) to\
    [format %.4f $highest_scale] ([join $highest_key]) of the latest"

if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/afg_port.lef
}
