# UPF of afg_top against the top netlist and the top's power grid script.
# Run: UPF=upf/afg_top.upf NETLIST=build/afg_top/synth.v openroad -threads 1 -exit tests/check_upf.tcl
source flow/afg_top/setup.tcl
set failures 0

proc fail {message} {
    global failures
    incr failures
    if {$failures <= 30} {
        puts "UPF FAIL: $message"
    }
}

proc stop {message} {
    puts "UPF FAIL: $message"
    exit 1
}

if {[info commands read_upf] eq ""} {
    stop "this OpenROAD has no read_upf"
}

if {[catch {
    read_kit_lefs
    read_kit_liberty SS
    read_verilog $::env(NETLIST)
    link_design afg_top
} message]} {
    stop "netlist $::env(NETLIST) does not link: $message"
}

# UPF commands that OpenROAD lacks
# OpenROAD's read_upf sources the file and keeps domains and isolation strategies in the database. The supply
# network and the power states are recorded here, and so are the isolation options that its set_isolation does not
# take. Any other command or option stops the load.
set upf_ports {}
set upf_nets {}
set net_ports {}
set domain_supplies {}
set port_states {}
set pst_supplies {}
set pst_states {}
set isolation_options {}

proc upf_version {version} {}

proc create_supply_port {name} {
    lappend ::upf_ports $name
}

proc create_supply_net {name} {
    lappend ::upf_nets $name
}

proc connect_supply_net {net args} {
    sta::parse_key_args connect_supply_net args keys {-ports} flags {}
    sta::check_argc_eq0 connect_supply_net $args
    foreach port $keys(-ports) {
        dict set ::net_ports $port $net
    }
}

proc set_domain_supply_net {domain args} {
    sta::parse_key_args set_domain_supply_net args keys {-primary_power_net -primary_ground_net} flags {}
    sta::check_argc_eq0 set_domain_supply_net $args
    dict set ::domain_supplies $domain [list $keys(-primary_power_net) $keys(-primary_ground_net)]
}

proc add_port_state {port args} {
    while {[llength $args] > 0} {
        if {[lindex $args 0] ne "-state" || [llength $args] < 2} {
            error "add_port_state $port: bad argument [lindex $args 0]"
        }
        set state [lindex $args 1]
        dict set ::port_states $port [lindex $state 0] [lrange $state 1 end]
        set args [lrange $args 2 end]
    }
}

proc create_pst {name args} {
    sta::parse_key_args create_pst args keys {-supplies} flags {}
    sta::check_argc_eq0 create_pst $args
    dict set ::pst_supplies $name $keys(-supplies)
}

proc add_pst_state {name args} {
    sta::parse_key_args add_pst_state args keys {-pst -state} flags {}
    sta::check_argc_eq0 add_pst_state $args
    dict set ::pst_states $keys(-pst) $name $keys(-state)
}

rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
    sta::parse_key_args set_isolation args keys {-isolation_power_net -isolation_ground_net -instance} flags {} 0
    foreach key [array names keys] {
        dict set ::isolation_options $name $key $keys($key)
    }
    openroad_set_isolation $name {*}$args
}

proc isolation_option {name key} {
    if {[dict exists $::isolation_options $name $key]} {
        return [dict get $::isolation_options $name $key]
    }
    return ""
}

if {[catch {read_upf -file $::env(UPF)} message]} {
    stop "$::env(UPF) does not load: $message"
}
set block [ord::get_db_block]

# domains
set element_domain {}
set top_domain ""
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    foreach element [$domain getElements] {
        if {[dict exists $element_domain $element]} {
            fail "$element is in [dict get $element_domain $element] and $name"
        }
        dict set element_domain $element $name
        if {$element eq "."} {
            set top_domain $name
        } elseif {[sta::find_instance $element] eq "NULL"} {
            fail "element $element of $name is not in the netlist"
            dict unset element_domain $element
        }
    }
}
if {$top_domain eq ""} {
    stop "no domain holds the top scope"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "afg_port" && ![dict exists $element_domain [$inst getName]]} {
        fail "partition [$inst getName] is in no domain"
    }
}

# supplies against the power grid script
set channel [open flow/afg_top/pdn.tcl]
set script [read $channel]
close $channel
set grid_nets {}
foreach {match net} [regexp -all -inline {\-(?:net|power|ground|secondary_power) +([A-Za-z_]\w*)} $script] {
    lappend grid_nets $net
}
foreach {match nets} [regexp -all -inline {\-nets +\{([^\}]*)\}} $script] {
    lappend grid_nets {*}$nets
}
set grid_nets [lsort -unique $grid_nets]
if {[lsort -unique $upf_nets] ne $grid_nets} {
    fail "supply nets [lsort $upf_nets] differ from the grid's $grid_nets"
}
if {[lsort -unique $upf_nets] ne [lsort -unique $supply_nets]} {
    fail "supply nets [lsort $upf_nets] differ from [lsort $supply_nets] of flow/afg_top/setup.tcl"
}
foreach port $upf_ports {
    if {![dict exists $net_ports $port]} {
        fail "supply port $port is connected to no net"
    } elseif {[dict get $net_ports $port] ni $upf_nets} {
        fail "supply port $port is connected to unknown net [dict get $net_ports $port]"
    }
}

# Each element takes the net of the first global connection that matches it, as global_connect does. The top scope
# matches only rules without an instance pattern.
proc grid_net {element kind} {
    foreach line [split $::script "\n"] {
        if {![regexp {^\s*add_global_connection\s+(.*)$} $line -> rule] || [lsearch -exact $rule "-$kind"] < 0} {
            continue
        }
        set pattern [lindex $rule [expr {[lsearch -exact $rule -inst_pattern] + 1}]]
        if {[lsearch -exact $rule -inst_pattern] < 0} {
            set pattern ""
        }
        if {$pattern eq "" || ($element ne "." && [regexp $pattern $element])} {
            return [lindex $rule [expr {[lsearch -exact $rule -net] + 1}]]
        }
    }
    return ""
}
dict for {element domain} $element_domain {
    if {![dict exists $domain_supplies $domain]} {
        fail "domain $domain has no supply nets"
        continue
    }
    lassign [dict get $domain_supplies $domain] power ground
    set expected [list [grid_net $element power] [grid_net $element ground]]
    if {[list $power $ground] ne $expected} {
        fail "$element of $domain is on $power and $ground in the UPF but on [join $expected { and }] in the grid"
    }
}

# isolation
# A net is followed back through non-inverting buffers, which placement and repair may add.
proc source_net {net} {
    while {true} {
        set driver ""
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_driver]} {
                set driver $pin
            }
        }
        $iterator finish
        if {$driver eq "" || [$driver instance] eq "NULL"
            || ![regexp {^(BUF|HB)} [get_name [[$driver instance] cell]]]} {
            return $net
        }
        set iterator [[$driver instance] pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_load]} {
                set net [$pin net]
            }
        }
        $iterator finish
    }
}

set isolated_domains {}
foreach isolation [$block getIsolations] {
    set name [$isolation getName]
    set domain [[$isolation getPowerDomain] getName]
    set signal [$isolation getIsolationSignal]
    dict set isolated_domains $domain $name
    set signal_net [sta::find_net $signal]
    if {$signal_net eq "NULL"} {
        fail "isolation signal $signal of $name is not a net of the netlist"
    }
    if {[$isolation getLocation] eq "parent"} {
        set parent_supply [dict get $domain_supplies $top_domain]
        set supply [list [isolation_option $name -isolation_power_net] [isolation_option $name -isolation_ground_net]]
        if {$supply ne $parent_supply} {
            fail "$name is on [join $supply { and }], not on [join $parent_supply { and }] of its parent"
        }
    }

    # Every output of the domain's elements must be isolated by exactly one named clamp, which takes the output
    # and the isolation signal, through buffers only. Faults are counted by kind.
    set expected {}
    set faults {}
    foreach element [dict keys [dict filter $element_domain value $domain]] {
        set inst [$block findInst $element]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                dict set expected "$element/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    foreach pair [isolation_option $name -instance] {
        lassign $pair cell port
        set cell_inst [sta::find_instance $cell]
        set port_pin [sta::find_pin $port]
        if {$cell_inst eq "NULL"} {
            dict lappend faults "clamps not in the netlist" $cell
            continue
        }
        if {$port_pin eq "NULL"} {
            dict lappend faults "ports not in the netlist" $port
            continue
        }
        if {![dict exists $expected $port]} {
            dict lappend faults "ports that are no output of $domain or are named twice" $port
            continue
        }
        dict unset expected $port
        set sources {}
        set iterator [$cell_inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_load] && [$pin net] ne "NULL"} {
                lappend sources [source_net [$pin net]]
            }
        }
        $iterator finish
        if {$signal_net eq "NULL"} {
            continue
        }
        if {[lsort $sources] ne [lsort [list [source_net [$port_pin net]] [source_net $signal_net]]]} {
            dict lappend faults "clamps that do not take their port and $signal" $cell
        }
    }
    if {[dict size $expected] > 0} {
        dict set faults "outputs of $domain without a clamp" [dict keys $expected]
    }
    dict for {kind names} $faults {
        fail "$name: [llength $names] $kind, such as [lindex $names 0]"
    }
}
dict for {element domain} $element_domain {
    if {$domain ne $top_domain && ![dict exists $isolated_domains $domain]} {
        fail "domain $domain has no isolation strategy"
    }
}

# power states
# The top's supply must be on in every state, and a clamp's supply whenever its domain is off.
proc supply_off {supply state} {
    set port [lindex [dict keys [dict filter $::net_ports value $supply]] 0]
    if {$port eq "" || ![dict exists $::port_states $port $state]} {
        fail "state $state of $supply is not defined"
        return 0
    }
    return [expr {[dict get $::port_states $port $state] eq "off"}]
}
if {[dict size $pst_states] == 0} {
    fail "no power state table"
}
dict for {table states} $pst_states {
    set supplies [dict get $pst_supplies $table]
    dict for {state values} $states {
        if {[llength $values] != [llength $supplies]} {
            fail "$table state $state has [llength $values] values for [llength $supplies] supplies"
            continue
        }
        set off {}
        foreach supply $supplies value $values {
            if {$value ne "*" && [supply_off $supply $value]} {
                dict set off $supply 1
            }
        }
        if {[dict exists $off [lindex [dict get $domain_supplies $top_domain] 0]]} {
            fail "$table state $state turns off the always-on domain $top_domain"
        }
        foreach isolation [$block getIsolations] {
            set domain [[$isolation getPowerDomain] getName]
            set primary [lindex [dict get $domain_supplies $domain] 0]
            set supply [isolation_option [$isolation getName] -isolation_power_net]
            if {[dict exists $off $primary] && [dict exists $off $supply]} {
                fail "$table state $state turns off $domain together with the supply of its clamps"
            }
        }
    }
}

if {$failures > 0} {
    puts "UPF FAIL: $failures problems"
    exit 1
}
puts "domains: [join [lmap domain [$block getPowerDomains] {
    format {%s (%s)} [$domain getName] [join [$domain getElements] { }]}] {, }]"
puts "supplies: [lsort $upf_nets], as in flow/afg_top/pdn.tcl"
foreach isolation [$block getIsolations] {
    set name [$isolation getName]
    puts [format "%s: %s %s, clamp %s, %s, %d clamps on %s" $name [$isolation getIsolationSignal] \
        [$isolation getIsolationSense] [$isolation getClampValue] [$isolation getLocation] \
        [llength [isolation_option $name -instance]] [isolation_option $name -isolation_power_net]]
}
dict for {table states} $pst_states {
    puts "$table: [dict get $pst_supplies $table]: [join [lmap {state values} $states {list $state $values}] {, }]"
}
puts "UPF PASS"
