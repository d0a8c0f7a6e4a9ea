# afg_top floorplan: die, partition row, pins, taps
source flow/afg_top/setup.tcl

read_kit_lefs
read_kit_liberty SS
read_verilog build/afg_top/synth.v
link_design afg_top
read_sdc $main_sdc

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster afg_port]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# die
# Eight partitions in one row with 12 um channels between them and at both ends, a 6 um strip for the
# descriptor buffers under them and a 40 um strip for the top logic over them.
set row_height 0.27
set channel 12.0
set margin [expr {4 * $row_height}]
set partition_y [expr {23 * $row_height}]
set north_strip 40.0
set die_width [expr {8 * $partition_width + 9 * $channel}]
set rows [expr {int(ceil(($partition_y + $partition_height + $north_strip - 2 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" $partition_width $partition_height \
    $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
make_kit_tracks

# partitions, port 0 in the west
set partition_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "afg_port"} {
        continue
    }
    if {![regexp {^u_port([0-7])$} [$inst getName] -> port]} {
        error "unexpected partition instance [$inst getName]"
    }
    set x [expr {$channel + $port * ($partition_width + $channel)}]
    dict set partition_x $port $x
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
    $inst setPlacementStatus FIRM
}
if {[dict size $partition_x] != 8} {
    error "expected eight afg_port instances, found [dict size $partition_x]"
}

# Pin x inside the partition, from its abstract
proc partition_pin_x {name} {
    set master [[ord::get_db] findMaster afg_port]
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# descriptor pins
# Each top pin stands exactly under its partition pin, so a strip buffer drives straight up to it.
for {set port 0} {$port < 8} {incr port} {
    foreach name [concat desc_valid [bus_bits desc_data 72]] {
        set top_name [string map [list desc_ desc${port}_] $name]
        place_pin_row $top_name south [expr {[dict get $partition_x $port] + [partition_pin_x $name]}] 0
    }
}

# host streams and power handshake, between ports 3 and 4 in the parser's order
set pin_step 0.432
set channel_west [expr {[dict get $partition_x 3] + $partition_width}]
set channel_east [dict get $partition_x 4]
set configuration_pins [concat cfg_tvalid cfg_tready cfg_tlast [bus_bits cfg_tkeep 8] [bus_bits cfg_tdata 64]]
set signature_pins [concat sig_tvalid sig_tready sig_tlast [bus_bits sig_tkeep 8] [bus_bits sig_tdata 64]]
set start [expr {0.012 + round(($channel_west - 2.0 - [llength $configuration_pins] * $pin_step) / 0.048) * 0.048}]
place_pin_row $configuration_pins south $start $pin_step
set start [expr {0.012 + round(($channel_west + $channel / 2 - $pin_step) / 0.048) * 0.048}]
place_pin_row {pwr_req pwr_ack} south $start [expr {2 * $pin_step}]
set start [expr {0.012 + round(($channel_east + 2.0) / 0.048) * 0.048}]
place_pin_row $signature_pins south $start $pin_step

# clocks, resets and test, north centre
set clock_x [expr {0.012 + round($die_width / 2 / 0.048) * 0.048}]
place_pin_row core_clk north $clock_x $pin_step
set west_pins [concat [bus_bits scan_in 36] mbist_start scan_en test_mode core_rst_n host_rst_n host_clk]
place_pin_row $west_pins north [expr {$clock_x - (1 + [llength $west_pins]) * $pin_step}] $pin_step
place_pin_row [concat mbist_done mbist_fail [bus_bits scan_out 36]] north [expr {$clock_x + 2 * $pin_step}] $pin_step

# taps and partition keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_cells
save_stage afg_top floorplan
