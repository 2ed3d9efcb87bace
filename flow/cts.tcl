source flow/setup.tcl
load_stage 5_place
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories off the tree
# The tree builder balances every sink of a clock, the memories included. Their clock pins are taken off before
# it runs and hung on the finished tree where it is early enough (below).
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} { error "cts: [$inst getName] is not clocked by clk" }
    $pin disconnect
    lappend memory_clocks $pin
}

# a buffer in front of some loads of a net, on a net of its own
proc buffer_loads {net loads name location} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    # the net must not share the buffer's name, because Verilog keeps nets and instances in one name space
    set output [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# clock gates split by place
# A clock gate that drives a whole bank spreads its registers over tens of microns, and the tree builder hangs a
# subtree of four or five levels below it, which it then balances against the ungated registers by a chain of
# delay buffers at their root: the gate's clock pin comes some 300 ps before its registers' (the enable loses
# that much of the cycle) and the register skew reached 241 ps at SS. Each gate with more than
# $gate_cluster registers is copied, one copy for each group of at most that many registers, split by place and
# each copy set at its group's centre. The copies share the gate's clock, enable and test enable, so that every
# register keeps its enable (the clock gates are proved as enables).
set gate_cluster 24
proc split_by_place {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap pin $pins { list [lindex [[$pin getInst] getLocation] $axis] $pin }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}
# A gate whose enable comes late keeps its one cell: its copies would wait on the enable's wire to each of them.
# So does a unit gate, one that clocks other gates: it stops the whole unit's clock in idle, and a copy of it
# would put one more clock pin on the running part of the tree for each group.
set late_enable 150.0
proc drives_gates {gate} {
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set unit_gates [lmap gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![drives_gates $gate]} continue
    set gate
}]
puts "cts: [llength $unit_gates] unit gates kept whole"
set gates_split 0
set gate_copies 0
set gates_kept {}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $unit_gates} continue
    set enable_slack [get_property [sta::find_pin "[$gate getName]/ENA"] slack_max]
    if {$enable_slack < $late_enable} {
        lappend gates_kept "[$gate getName] [format %.0f $enable_slack]"
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap pin [$output getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    set groups [split_by_place $sinks $gate_cluster]
    if {[llength $groups] < 2} continue
    incr gates_split
    set index 0
    foreach group $groups {
        set xs [lmap pin $group { lindex [[$pin getInst] getLocation] 0 }]
        set ys [lmap pin $group { lindex [[$pin getInst] getLocation] 1 }]
        set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        if {$index == 0} {
            $gate setLocation {*}$centre
            incr index
            continue
        }
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach term {CLK ENA SE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        incr index
        incr gate_copies
    }
}
puts "cts: $gates_split clock gates split into groups of at most $gate_cluster registers, $gate_copies copies added"
puts "cts: [llength $gates_kept] gates kept whole for an enable with less than $late_enable ps of slack: $gates_kept"

# ungated registers in groups behind a buffer each
# The tree builder puts the registers that hang on clk itself on one net of their own, whose tree spans the die,
# and pads every gated branch with a chain of delay buffers up to that tree's insertion delay. With the ungated
# registers in groups of the same size as the gates', behind a buffer each, every sink below a unit gate is a gate
# copy or a group buffer with a subtree of the same depth. The unit gates themselves hang on the top tree with
# their whole unit behind them, so the tree is built with their insertion delay counted: without it, the
# register skew after the tree was 353 ps at SS, with it 141 ps.
set ungated [dict create]
set nets [list [$block findNet clk] [$block findNet aclk]]
# and the registers beside the gates under an outer gate
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend nets $net
            break
        }
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend nets [[[$pin getInst] findITerm Y] getNet]
        } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
            dict lappend ungated $net $pin
        }
    }
}
set index 0
set sinks 0
dict for {net pins} $ungated {
    incr sinks [llength $pins]
    foreach group [split_by_place $pins $gate_cluster] {
        set xs [lmap pin $group { lindex [[$pin getInst] getLocation] 0 }]
        set ys [lmap pin $group { lindex [[$pin getInst] getLocation] 1 }]
        set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        buffer_loads $net $group clk_group_$index $centre
        incr index
    }
}
puts "cts: $sinks registers beside gates in $index groups behind a buffer each"
global_connect
detailed_placement
estimate_parasitics -placement
# the enables now drive the copies too
repair_design
detailed_placement

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock net repair buffers long wires with whatever buffer is fastest, LVT included; flops and clock buffers are RVT.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\S+_ASAP7_75t_)L$} $master -> stem]} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/Y]]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    incr swapped
}
puts "cts: $swapped LVT clock buffers made RVT"
estimate_parasitics -placement

# latency of the active edge at a clock pin, midway between early and late: {clock {corner ps}}
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { set edge rise }
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        dict for {corner seconds} $corners { dict set found $clock $corner [expr {$seconds * 1e12}] }
    }
    return $found
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# register and memory latencies by clock and corner
proc clock_latencies {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
        set kind [expr {[get_name [[$pin instance] liberty_cell]] eq "fakeram7_64x256" ? "memory" : "register"}]
        dict for {clock corners} [latency $pin] {
            dict for {corner value} $corners { dict lappend found "$clock $kind $corner" $value }
        }
    }
    return $found
}

proc report_clock_tree {title} {
    global design
    set latencies [clock_latencies]
    set lines [list $title]
    foreach corner {slow fast} {
        foreach {clock kind} {clk register clk memory aclk register} {
            if {![dict exists $latencies "$clock $kind $corner"]} continue
            set values [dict get $latencies "$clock $kind $corner"]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend lines [format "%-5s %-4s %-8s %6d pins, latency min %6.1f mean %6.1f max %6.1f, skew %6.1f ps" \
                $corner $clock $kind [llength $values] $low [mean $values] $high [expr {$high - $low}]]
        }
        set registers [mean [dict get $latencies "clk register $corner"]]
        if {[dict exists $latencies "clk memory $corner"]} {
            set memories [dict get $latencies "clk memory $corner"]
            lappend lines [format "%-5s memory lead on the clk register mean: %.1f to %.1f ps" $corner \
                [expr {$registers - [tcl::mathfunc::max {*}$memories]}] [expr {$registers - [tcl::mathfunc::min {*}$memories]}]]
        }
        set aclk [mean [dict get $latencies "aclk register $corner"]]
        lappend lines [format "%-5s aclk register mean less clk register mean: %.1f ps" $corner [expr {$aclk - $registers}]]
    }
    set channel [open $design(reports)/6_cts_clock.txt a]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}

save_stage 6_cts
file delete $design(reports)/6_cts_clock.txt
report_clock_tree "after clock tree synthesis, memories off the tree"

# clock paths
proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return [$pin getInst] } }
    return ""
}
proc median {values} { return [lindex [lsort -real $values] [expr {[llength $values] / 2}]] }
# the sink that the tree builder balanced: the first gate or group buffer up the clock path
proc clock_sink {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] || [string match clk_group_* [$driver getName]]} { return $driver }
        if {![string match BUF* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc clock_input {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm A] }
    return $pin
}
# nets up from a net through buffers, never through a gate
proc nets_up {net} {
    set path [list $net]
    while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        lappend path $net
    }
    return $path
}

# memories on the tree
# Each memory gets a buffer of its own beside its clock pin, fed from the ungated tree: from its nearest clock
# buffer, up that buffer's path to the first net that arrives at least 95 ps ahead of the mean register latency
# at FF. The lead covers the 50 ps hold of the memory inputs and the 8 ps hold uncertainty after the derates,
# so that their 5,280 inputs need no delay cells.
# The driver's output pin is Y for a buffer and GCLK for a clock gate: a register below a unit gate has that gate's
# output net at the top of its path, and reading it as Y stopped the port step (STA-0363, then an empty latency).
proc arrival_of {net corner} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        return [dict get [latency [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]] clk $corner]
    }
    return 0.0
}

# unit gates balanced on their registers
# The tree builder pads the ungated path above each unit gate with delay buffers, and its estimate of the unit's
# subtree misses: on the tree of the RTL with the late beat count select, the registers of the read engine, the
# CPL shaping and the scheduler clocked at a median 113 to 116 ps after the register mean at SS, the read
# engine's behind a chain of six delay buffers above its unit gate, and run I, without this step, ended the stage
# with the registers spread over 316 ps at SS (run H: 245 ps). Each unit gate whose registers' median latency at
# SS lies more than $unit_window ps after the register mean is fed, through a buffer of its own beside the driver
# of the net that it taps, from a net further up its clock path; one more than $unit_window ps before the mean
# gets a delay buffer in front of its clock pin. Outer unit gates go first, a round at a time, and the delay
# buffers left without a load are removed.
set unit_window 30.0
proc unit_of {pin} {
    global unit_gates
    set net [$pin getNet]
    while {[set driver [driver_of $net]] ne ""} {
        if {$driver in $unit_gates} { return $driver }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}
# the unit gates above a unit gate
proc outer_gates {gate} {
    set found {}
    set pin [$gate findITerm CLK]
    while {[set outer [unit_of $pin]] ne ""} {
        lappend found $outer
        set pin [$outer findITerm CLK]
    }
    return $found
}
# the SS latencies of the clk registers among a unit's members
proc unit_latencies {members} {
    set values {}
    foreach inst $members {
        set found [latency [sta::find_pin "[$inst getName]/CLK"]]
        if {[dict exists $found clk slow]} { lappend values [dict get $found clk slow] }
    }
    return $values
}
set unit_moves 0
set unit_delays 0
set unit_taps [dict create]
set unit_members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    set gate [unit_of $pin]
    if {$gate eq ""} continue
    dict lappend unit_members $gate $inst
    foreach outer [outer_gates $gate] { dict lappend unit_members $outer $inst }
}
for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set mean [mean [dict get [clock_latencies] "clk register slow"]]
    set offsets [dict create]
    dict for {gate members} $unit_members {
        set values [unit_latencies $members]
        if {[llength $values]} { dict set offsets $gate [expr {[median $values] - $mean}] }
    }
    # a gate waits while a unit gate above it is still off the window
    set changes 0
    dict for {gate offset} $offsets {
        if {abs($offset) <= $unit_window} continue
        set waiting 0
        foreach outer [outer_gates $gate] {
            if {[dict exists $offsets $outer] && abs([dict get $offsets $outer]) > $unit_window} { set waiting 1 }
        }
        if {$waiting} continue
        set input [$gate findITerm CLK]
        if {$offset < 0} {
            buffer_loads [$input getNet] [list $input] unit_delay_[incr unit_delays] [$gate getLocation]
        } elseif {![dict exists $unit_taps $gate]} {
            set path [nets_up [$input getNet]]
            if {[llength $path] < 2} continue
            set level 1
            while {$level < [llength $path] - 1 && [arrival_of [lindex $path $level] slow] > [arrival_of [lindex $path 0] slow] - $offset} { incr level }
            set buffer [buffer_loads [lindex $path $level] [list $input] unit_clock_[dict size $unit_taps] [$gate getLocation]]
            set driver [driver_of [lindex $path $level]]
            if {$driver ne ""} { $buffer setLocation {*}[$driver getLocation] }
            dict set unit_taps $gate [list $buffer $path $level]
            puts [format "cts: unit gate %s, %d registers at a median %.1f ps after the mean at SS; tap %d levels up" \
                [$gate getName] [llength [dict get $unit_members $gate]] $offset $level]
        } else {
            lassign [dict get $unit_taps $gate] buffer path level
            if {$level >= [llength $path] - 1} continue
            incr level
            set pin [$buffer findITerm A]
            $pin disconnect
            $pin connect [lindex $path $level]
            set driver [driver_of [lindex $path $level]]
            if {$driver ne ""} { $buffer setLocation {*}[$driver getLocation] }
            dict set unit_taps $gate [list $buffer $path $level]
        }
        incr changes
        incr unit_moves
    }
    if {!$changes} break
    detailed_placement
    estimate_parasitics -placement
}
# clock buffers that now drive nothing
set unit_removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(delaybuf|clkbuf)} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr unit_removed
        set changed 1
    }
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean [dict get [clock_latencies] "clk register slow"]]
dict for {gate members} $unit_members {
    set values [unit_latencies $members]
    if {![llength $values]} continue
    set offset [expr {[median $values] - $mean}]
    if {abs($offset) > $unit_window} {
        puts [format "cts: unit gate %s left %.1f ps off the register mean at SS" [$gate getName] $offset]
    }
}
puts "cts: $unit_moves unit gate moves in [dict size $unit_taps] taps and $unit_delays delay buffers, $unit_removed clock buffers left without a load removed"
report_clock_tree "units balanced, memories off the tree"

# buffers of the ungated clk tree, each with its nets up to the root
# The port's buffers ahead of the root buffer feed no memory. Memories hung there made the port net 420 um long
# on M4 to M7, which global routing timed 111 ps slower at SS than the M5 estimate, for every sink.
set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
set port_nets [lrange [nets_up $root_net] 1 end]
set tree {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf|wire)} [$inst getName]]} continue
    if {[lsearch -exact $port_nets [[$inst findITerm Y] getNet]] >= 0} continue
    set path {}
    set net [[$inst findITerm Y] getNet]
    set ungated 1
    while {$net ne "NULL"} {
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {![string match BUF* [[$driver getMaster] getName]]} { set ungated 0; break }
        set net [[$driver findITerm A] getNet]
    }
    set ports [[lindex $path end] getBTerms]
    set root [lsearch -exact $path $root_net]
    if {$ungated && $root >= 0 && [llength $ports] && [[lindex $ports 0] getName] eq "clk"} {
        dict set tree $inst [lrange $path 0 $root]
    }
}
if {![dict size $tree]} { error "cts: no buffer of the ungated clk tree found" }


set register_latency [mean [dict get [clock_latencies] "clk register fast"]]
set memory_taps {}
foreach pin $memory_clocks {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {inst path} $tree {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $path $distance] }
    }
    set path [lindex $best 0]
    set level 0
    while {$level < [llength $path] - 1 && [arrival_of [lindex $path $level] fast] > $register_latency - 95.0} { incr level }
    set name [[$pin getInst] getName]
    set buffer [buffer_loads [lindex $path $level] [list $pin] memory_clock_[dict size $memory_taps] [list $pin_x $pin_y]]
    dict set memory_taps $name [list $buffer $path $level]
}
detailed_placement
estimate_parasitics -placement

# A memory leading by less than $memory_lead_low ps at FF is fed from one level further up, and one leading by
# more than $memory_lead_limit ps gets a delay buffer in front of its clock pin, a round at a time. The low mark
# keeps 10 ps over the 60 ps that hold needs, for the steps that follow. A memory fed from the ungated tree can
# lead the registers behind the unit gates by far more than its hold needs, which its input paths pay for in
# setup, hence the high mark. At 130 ps the memories led by up to 227.5 ps at SS in run H, and its paths into the
# memory address pins were its worst at global route and after the route; at 100 ps the band stays 30 ps wide.
set memory_lead_low 70.0
set memory_lead_limit 100.0
set memory_delays 0
set memory_moves 0
for {set round 0} {$round < 16} {incr round} {
    set register_latency [mean [dict get [clock_latencies] "clk register fast"]]
    set changed 0
    foreach pin $memory_clocks {
        set name [[$pin getInst] getName]
        set lead [expr {$register_latency - [dict get [latency [get_pins $name/clk]] clk fast]}]
        lassign [dict get $memory_taps $name] buffer path level
        if {$lead < $memory_lead_low && $level < [llength $path] - 1} {
            incr level
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $path $level]
            dict set memory_taps $name [list $buffer $path $level]
            incr memory_moves
            incr changed
        } elseif {$lead > $memory_lead_limit} {
            set box [$pin getBBox]
            buffer_loads [$pin getNet] [list $pin] memory_delay_$memory_delays \
                [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            incr memory_delays
            incr changed
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $memory_moves taps moved up a level"
puts "cts: $memory_delays delay buffers in front of memories that led by more than $memory_lead_limit ps"
report_clock_tree "memories on the tree, fed from [lsort -unique [lmap {name tap} $memory_taps {lindex $tap 2}]] levels above their nearest clock buffer"

# aclk matched to clk
# The tree builder balances each clock alone. A chain of buffers at the aclk root brings the aclk register
# latency up to the clk register mean at SS, since paths between the two clocks are timed in one clk cycle.
set clk_mean [mean [dict get [clock_latencies] "clk register slow"]]
set aclk_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists [latency $pin] aclk]} { lappend aclk_pins $pin }
}
proc aclk_mean {pins} {
    sta::worst_slack_cmd max
    return [mean [lmap pin $pins { dict get [latency $pin] aclk slow }]]
}
set aclk_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set aclk_location [list [expr {([$aclk_box xMin] + [$aclk_box xMax]) / 2}] [expr {[$aclk_box yMin] - round(3.0 * $dbu)}]]
proc delay_stage {net} {
    global aclk_location
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    set buffer [buffer_loads $net $loads aclk_delay_[incr ::stages] $aclk_location]
    return [[$buffer findITerm Y] getNet]
}

# one stage measures the step, the rest go in at once, then the last are trimmed to within half a step
set stages 0
set gap [expr {$clk_mean - [aclk_mean $aclk_pins]}]
set net [delay_stage [$block findNet aclk]]
estimate_parasitics -placement
set step [expr {$gap - ($clk_mean - [aclk_mean $aclk_pins])}]
set more [expr {max(0, int(round(($gap - $step) / $step)))}]
for {set i 0} {$i < $more} {incr i} { set net [delay_stage $net] }
estimate_parasitics -placement
while {$clk_mean - [aclk_mean $aclk_pins] > $step / 2 && $stages < 80} {
    set net [delay_stage $net]
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# constraints again, now with the tree's latencies behind the port budgets
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "aclk matched with $stages buffers at its root"

# port registers near the register mean
# Port budgets count from the mean register latency, and sign-off holds every register on a port path within 5%
# of the period of that mean at each corner. Each gate or group buffer whose port registers arrive more than
# $port_window off the mean at SS is moved: a late one is fed from a net further up its path, an early one gets a
# delay buffer in front, a round at a time. Registers still early after that get delay buffers of their own.
set port_window 30.0
set port_inputs [get_ports {tlp_valid tlp_data[*] tlp_sop tlp_eop tlp_end_dw[*] tlp_hdr_dw[*] fdi_pl_* crd_* axi_* scan_in[*]}]
set port_outputs [get_ports {tlp_ready tlp_room[*] fdi_lp_* axi_* scan_out[*]}]
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_cells -quiet -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $port_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend port_registers [get_cells -quiet -of_objects [get_property $path startpoint]]
}
# gate enables end paths too, but a gate is no register
set port_registers [lsort -unique [lmap cell [concat {*}$port_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    if {![dict exists [latency [get_pins [get_full_name $cell]/CLK]] clk]} continue
    set inst
}]]
proc port_offsets {} {
    global port_registers
    set mean [mean [dict get [clock_latencies] "clk register slow"]]
    set found [dict create]
    foreach inst $port_registers {
        dict set found $inst [expr {[dict get [latency [sta::find_pin "[$inst getName]/CLK"]] clk slow] - $mean}]
    }
    return $found
}
set port_delays 0
proc port_delay {pins location} {
    global port_delays
    buffer_loads [[lindex $pins 0] getNet] $pins port_delay_$port_delays $location
    incr port_delays
}
proc report_port_registers {title} {
    global design port_registers
    set channel [open $design(reports)/6_cts_clock.txt a]
    set latencies [clock_latencies]
    foreach corner {slow fast} {
        set mean [mean [dict get $latencies "clk register $corner"]]
        set offsets [lsort -real [lmap inst $port_registers {
            expr {[dict get [latency [sta::find_pin "[$inst getName]/CLK"]] clk $corner] - $mean}
        }]]
        set over [llength [lmap offset $offsets { if {abs($offset) > 58.8} { set offset } else continue }]]
        set line [format "%-5s %s: %d port registers, %.1f to %.1f ps off the clk register mean, %d over 58.8 ps" \
            $corner $title [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $over]
        puts $line
        puts $channel $line
    }
    close $channel
}
report_port_registers "before the port step"

# A gate kept whole for its late enable stays where the tree put it: fed from further up, its enable would miss.
set port_sinks [dict create]
set kept_names [lmap item $gates_kept { lindex $item 0 }]
foreach inst $port_registers {
    set sink [clock_sink $inst]
    if {$sink ne "" && [$sink getName] ni $kept_names} { dict lappend port_sinks $sink $inst }
}
proc enable_slack {inst} {
    set pin [sta::find_pin "[$inst getName]/ENA"]
    if {$pin eq "NULL"} { return 1e9 }
    return [get_property $pin slack_max]
}
set port_taps [dict create]
for {set round 0} {$round < 5} {incr round} {
    set offsets [port_offsets]
    set changes 0
    dict for {sink members} $port_sinks {
        set offset [median [lmap inst $members { dict get $offsets $inst }]]
        set input [clock_input $sink]
        if {$offset < -$port_window} {
            port_delay [list $input] [$sink getLocation]
        } elseif {$offset <= $port_window} {
            continue
        } elseif {![dict exists $port_taps $sink]} {
            # A gate's clock can come earlier only by what its enable spares, less 20 ps, so a late group may move
            # part of the way. One that would stay more than 50 ps late is left, since the move cannot save it.
            set advance [expr {min($offset, [enable_slack $sink] - 20.0)}]
            if {$advance < $offset - 50.0} {
                if {$round == 0} { puts [format "cts: port sink %s left %.1f ps late, its enable spares %.1f ps" [$sink getName] $offset [enable_slack $sink]] }
                continue
            }
            set path [nets_up [$input getNet]]
            if {[llength $path] < 2} continue
            set start [arrival_of [lindex $path 0] slow]
            set level 1
            while {$level < [llength $path] - 1 && [arrival_of [lindex $path $level] slow] > $start - $advance} { incr level }
            if {$level > 1 && $start - [arrival_of [lindex $path $level] slow] > $advance + 10.0} { incr level -1 }
            set buffer [buffer_loads [lindex $path $level] [list $input] port_clock_[dict size $port_taps] [$sink getLocation]]
            dict set port_taps $sink [list $buffer $path $level]
        } else {
            lassign [dict get $port_taps $sink] buffer path level
            if {$level >= [llength $path] - 1} continue
            set step [expr {[arrival_of [lindex $path $level] slow] - [arrival_of [lindex $path [expr {$level + 1}]] slow]}]
            if {[enable_slack $sink] - $step < 20.0} continue
            incr level
            set pin [$buffer findITerm A]
            $pin disconnect
            $pin connect [lindex $path $level]
            dict set port_taps $sink [list $buffer $path $level]
        }
        incr changes
    }
    if {!$changes} break
    detailed_placement
    estimate_parasitics -placement
}
# then single registers still early, behind delay buffers shared by neighbours on one net
for {set round 0} {$round < 4} {incr round} {
    set groups [dict create]
    dict for {inst offset} [port_offsets] {
        if {$offset >= -$port_window} continue
        set pin [$inst findITerm CLK]
        dict lappend groups "[[$pin getNet] getName] [expr {int(-$offset / 15.0)}]" $pin
    }
    if {![dict size $groups]} break
    dict for {key pins} $groups {
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set part [lrange $pins $first [expr {$first + 7}]]
            port_delay $part [[[lindex $part 0] getInst] getLocation]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: [dict size $port_taps] clock sinks of port registers fed from further up, $port_delays delay buffers"
report_port_registers "after the port step"
foreach sink [dict keys $port_taps] {
    set pin [sta::find_pin "[$sink getName]/ENA"]
    if {$pin ne "NULL"} { puts [format "cts: enable slack of %s %.1f ps" [$sink getName] [get_property $pin slack_max]] }
}

# registers that launch setup misses, clocked earlier
# On run H's global route every failing setup path started at one ungated register of the read engine
# (u_read_engine.room), which clocked 96 ps after the register mean behind a port group's tap, and ended at memory
# address pins and queue gate enables clocked up to 230 ps before the mean at SS (the memory lead). A register
# that starts a path missing by more than $launch_miss ps, clocked later than $launch_floor ps before the register
# mean, and whose own data input can spare the time, is taken off its group onto a buffer of its own, fed from a
# net further up its clock path, a round at a time. Its advance is the smallest of the miss with $launch_margin ps
# more, its data input's slack less $launch_margin, and its latency less the floor. The buffer stands beside the
# driver of the net that it taps, so that the long wire hangs on the new buffer and not on that net, whose other
# loads it slowed by up to 160 ps in a trial with the buffer beside the register. A register that is not at least
# 10 ps earlier after a round goes back to its own net. The hold paths that these registers launch lose the same
# time, which the hold repair below gives back.
set launch_miss 5.0
set launch_margin 20.0
set launch_floor 60.0
proc launch_plan {} {
    global launch_miss launch_margin launch_floor
    set mean [mean [dict get [clock_latencies] "clk register slow"]]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max -$launch_miss -group_path_count 5000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
        set slack [get_property $path slack]
        if {![dict exists $worst $inst] || $slack < [dict get $worst $inst]} { dict set worst $inst $slack }
    }
    set plan [dict create]
    dict for {inst slack} $worst {
        set found [latency [sta::find_pin "[$inst getName]/CLK"]]
        if {![dict exists $found clk]} continue
        set own [dict get $found clk slow]
        set data [get_property [sta::find_pin "[$inst getName]/D"] slack_max]
        set advance [expr {min(-$slack + $launch_margin, $data - $launch_margin, $own - ($mean - $launch_floor))}]
        dict set plan $inst [list $advance $own $slack $data]
    }
    return $plan
}
proc launch_connect {buffer net} {
    set pin [$buffer findITerm A]
    $pin disconnect
    $pin connect $net
    set driver [driver_of $net]
    if {$driver ne ""} { $buffer setLocation {*}[$driver getLocation] }
}
set launch_taps [dict create]
set launch_done [dict create]
set launch_undone 0
set launch_count 0
for {set round 0} {$round < 4} {incr round} {
    set changes 0
    dict for {inst item} [launch_plan] {
        lassign $item advance own slack data
        if {$advance < 10.0 || [dict exists $launch_done $inst]} continue
        set input [$inst findITerm CLK]
        if {![dict exists $launch_taps $inst]} {
            set path [nets_up [$input getNet]]
            if {[llength $path] < 2} continue
            set level 1
            while {$level < [llength $path] - 1 && [arrival_of [lindex $path $level] slow] > [arrival_of [lindex $path 0] slow] - $advance} { incr level }
            set buffer [buffer_loads [lindex $path $level] [list $input] launch_clock_[incr launch_count] [$inst getLocation]]
            launch_connect $buffer [lindex $path $level]
            dict set launch_taps $inst [list $buffer $path $level $own]
            puts [format "cts: launch register %s, %.1f ps slack, data input %.1f ps, clocked %.1f ps; tap %d levels up" \
                [$inst getName] $slack $data $own $level]
        } else {
            lassign [dict get $launch_taps $inst] buffer path level first
            if {$level >= [llength $path] - 1} continue
            incr level
            launch_connect $buffer [lindex $path $level]
            dict set launch_taps $inst [list $buffer $path $level $first]
        }
        incr changes
    }
    if {!$changes} break
    detailed_placement
    estimate_parasitics -placement
    # a tap that did not bring its register 10 ps earlier is taken back
    sta::worst_slack_cmd max
    set undone 0
    dict for {inst tap} $launch_taps {
        lassign $tap buffer path level first
        set now [dict get [latency [sta::find_pin "[$inst getName]/CLK"]] clk slow]
        if {$now <= $first - 10.0} continue
        set input [$inst findITerm CLK]
        set output [[$buffer findITerm Y] getNet]
        $input disconnect
        $input connect [lindex $path 0]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        dict unset launch_taps $inst
        dict set launch_done $inst 1
        puts [format "cts: launch register %s back on its own net, clocked %.1f ps on the tap against %.1f ps" [$inst getName] $now $first]
        incr undone
    }
    incr launch_undone $undone
    if {$undone} {
        detailed_placement
        estimate_parasitics -placement
    }
}
puts "cts: [dict size $launch_taps] registers that launch setup misses fed from further up their clock path, $launch_undone taken back"
sta::worst_slack_cmd max
dict for {inst tap} $launch_taps {
    set found [latency [sta::find_pin "[$inst getName]/CLK"]]
    puts [format "cts: launch register %s now clocked %.1f ps at SS against %.1f ps, tap %d levels up" [$inst getName] \
        [dict get $found clk slow] [lindex $tap 3] [lindex $tap 2]]
}
report_clock_tree "after the launch step"

# scan chains in clock order
# The chains are stitched by place before the tree exists, so a shift path often runs from a flop into one that
# is clocked later, and such paths took about 7,000 of 9,900 hold cells. Each chain is reordered within windows of
# $scan_window flops along its stitched order, latest clock first, so that a shift path can see a later capture
# clock only where one window meets the next. A chain keeps its flops, its length and its last flop.
set scan_window 64
# the flops of a chain from its scan output back, through the buffers that repair put on the shift nets
proc chain_flops {chain} {
    global block
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} { error "cts: scan_out_buffer_$chain is missing" }
    set flops {}
    set link_buffers {}
    set net [[$buffer findITerm A] getNet]
    set head ""
    while {1} {
        set through {}
        set upstream $net
        set driver [driver_of $upstream]
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend through $driver
            set upstream [[$driver findITerm A] getNet]
            set driver [driver_of $upstream]
        }
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
            if {![llength $flops]} { error "cts: scan chain $chain holds no flop" }
            set head $net
            break
        }
        set link_buffers [concat $link_buffers $through]
        set flops [linsert $flops 0 $driver]
        set net [[$driver findITerm SI] getNet]
    }
    return [list $head $flops $link_buffers]
}
proc fast_latency {inst} {
    set found [latency [sta::find_pin "[$inst getName]/CLK"]]
    dict for {clock corners} $found { return [dict get $corners fast] }
    return 0.0
}
sta::worst_slack_cmd max
set reordered 0
set link_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_flops $chain] head flops buffers
    set link_buffers [concat $link_buffers $buffers]
    set last [lindex $flops end]
    set order {}
    for {set first 0} {$first < [llength $flops] - 1} {incr first $scan_window} {
        set window [lrange $flops $first [expr {min($first + $scan_window, [llength $flops] - 1) - 1}]]
        set keyed [lmap inst $window { list [fast_latency $inst] $inst }]
        set order [concat $order [lmap item [lsort -real -decreasing -index 0 $keyed] { lindex $item 1 }]]
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} { error "cts: chain $chain lost flops in reordering" }
    set previous $head
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set input [[$block findInst scan_out_buffer_$chain] findITerm A]
    $input disconnect
    $input connect $previous
    incr reordered [llength $order]
}
# buffers that only carried shift paths now drive nothing
set removed 0
set link_buffers [lsort -unique $link_buffers]
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $link_buffers {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            lappend kept $inst
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set changed 1
    }
    set link_buffers $kept
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
if {$reordered != $scan_flops} { error "cts: the chains hold $reordered of $scan_flops scan flops" }
puts "cts: $reordered scan flops reordered by clock arrival within windows of $scan_window, $removed shift-path buffers removed"
estimate_parasitics -placement

# setup, on the tree's latencies
repair_timing -setup -skip_buffer_removal -repair_tns 10
detailed_placement
estimate_parasitics -placement

# hold
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set hold_buffers 0
set memory_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr hold_buffers
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { incr memory_buffers; break }
    }
}
report_clock_tree "after hold repair"

# hold at the memory inputs by corner
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name==fakeram7_64x256" *] -filter "direction==input"]
set channel [open $design(reports)/6_cts_clock.txt a]
foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -to $memory_inputs] 0]
    set line [format "%-5s worst hold slack at the memory inputs %.1f ps" $corner [get_property $worst slack]]
    puts $line
    puts $channel $line
}
set line "hold repair: $hold_buffers cells added, $memory_buffers of them driving memory inputs"
puts $line
puts $channel $line
close $channel

global_connect
check_constraints
save_stage 6_cts
report_stage 6_cts
