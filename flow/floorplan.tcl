source flow/setup.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design $design(top)
prepare_timing
check_constraints

# scan twins
source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# outline, at about 47% utilization when placed
# The die is 12 um wider than the 390 um of the first three passes, which the wider P and CPL channels take, and
# 4.32 um taller than their 260 um, which the gaps between banks take (below).
set die_width 402.0
set die_height 264.32
# The core's bottom and top edges, against which the memories stand, lie on multiples of 2.16 um (eight rows,
# 45 M4 tracks), so that the memories' M4 pins lie on the M4 tracks. Half a track off, the router found no legal
# path to some of them (DRT-0255).
set margin 2.16
set memory_step 2.16
set core_height [expr {floor(($die_height - 2 * $margin) / $memory_step) * $memory_step}]
initialize_floorplan -site $platform(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$margin + $core_height}]]
source $platform(tracks)

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# queue blocks
# Each block is a west and an east column of fakeram7_64x256 facing a channel. West columns are mirrored (MY) so
# that both pin edges face the channel. The west column holds bits 255:0, bank 0 is the lower row. NP blocks
# (one bank) sit against the north and south edges, with their data path overflowing into the rows inside them.
set macro_width 33.25
set macro_height 46.8
# A P or CPL channel carries about 1,010 nets north and south past its bank boundary: the outer bank's read data
# and the write data and address shared by both banks. At 20 um its M3, M5 and M7 tracks, less the router's
# reserve and the straps, hold about 1,020, so it is widened to 26 um, where the same nets take 76%. An NP
# channel carries about 610 and keeps 20 um.
# The P channels are 30 um. At 26 um a global route of the placed design (run E) overflowed by 120, 117 of it
# just inside the P columns' pin edges on M6, M4 and M2, where write data driven from beyond a column reaches its
# pins; holding the write side in the channels or closing the gaps between blocks made it worse (26,303, 6,968,
# 840), and 30 um P channels took it to 68. The 4 um come from the east region, so the gaps between blocks keep
# their width; with the gaps narrowed instead the CPL VC1 block overflowed (200).
set channel [dict create np 20.0 p 30.0 cpl 26.0]
set east_region 311.0
set block_width {}
dict for {class width} $channel { dict set block_width $class [expr {2 * $macro_width + $width}] }
set block_gap [expr {($east_region - $core_left - [tcl::mathop::+ {*}[dict values $block_width]]) / 2}]
if {$block_gap < 14.0} { error "floorplan: $block_gap um between queue blocks leaves rows without taps" }

# write bus
# Ingress registers the write data twice, for a north and a south branch, and each branch is meant to run on M6
# over its own row of memories before dropping into the channels. The spine then carries only the two read chains
# and control. Nothing in the flow forces this yet; the global router's M6 capacity over the macros has to show it.

# rows
# The two banks of a P or CPL column stand 2.16 um apart. Stacked flush, the upper bank's lowest read-data pin lay
# within M4 spacing of the lower bank's obstruction, and the router left a marker at each of the eight.
set bank_gap 2.16
set north_lower [expr {$core_top - 2 * $macro_height - $bank_gap}]
set north_upper [expr {$north_lower + $macro_height + $bank_gap}]
set south_lower $core_bottom
set south_upper [expr {$core_bottom + $macro_height + $bank_gap}]

# columns, from the west: NP, P, CPL
set block_x [dict create np $core_left]
dict set block_x p [expr {$core_left + [dict get $block_width np] + $block_gap}]
dict set block_x cpl [expr {[dict get $block_x p] + [dict get $block_width p] + $block_gap}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^u_q_(p|np|cpl)([01])\..*u_bank([01])_(lo|hi)\.u_ram$} $name -> class vc bank half]} {
        error "floorplan: macro $name is not a queue memory"
    }
    set x [dict get $block_x $class]
    if {$half eq "hi"} { set x [expr {$x + $macro_width + [dict get $channel $class]}] }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    if {$class eq "np"} {
        if {$bank != 0} { error "floorplan: NP queue $name has a second bank" }
        set y [expr {$vc == 0 ? $north_upper : $south_lower}]
    } elseif {$vc == 0} {
        set y [expr {$bank == 0 ? $north_lower : $north_upper}]
    } else {
        set y [expr {$bank == 0 ? $south_lower : $south_upper}]
    }
    set orientation [expr {$half eq "lo" ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

source flow/check_macros.tcl

# placement regions
# Ingress registers stay in the west end of the spine, beside the tlp_ pins, so that the rows inside the NP pairs
# remain free for the NP data path. The region stops 2 um short of those rows to leave room for legalization.
# It guides global placement only, and is removed before any buffer is added.
set spine_bottom [expr {$south_upper + $macro_height}]
set spine_top $north_lower
set ingress_east 105.0
set region [odb::dbRegion_create $block ingress]
odb::dbBox_create $region [dbu $core_left] [dbu [expr {$spine_bottom + 2.0}]] [dbu $ingress_east] [dbu [expr {$spine_top - 2.0}]]
set group [odb::dbGroup_create $region ingress]
set ingress_cells 0
foreach inst [$block getInsts] {
    if {[string match u_ingress.* [$inst getName]]} {
        $group addInst $inst
        incr ingress_cells
    }
}
if {!$ingress_cells} { error "floorplan: no ingress cell found for its region" }

# Each queue's memory read data is first loaded in its own block's channel. Left free in run D, the placer put
# NP VC1's first loads in the P VC1 channel and P VC1's west of the P block, and both sets of nets crossed the
# P VC1 memory column each way (global route overflow 1,112 against 2 in run C). A load that also reads another
# block's memory stays free, and the regions go with the ingress region after global placement.
# Global placement keeps every other cell out of a region, so a region that spans the channel between its pin
# edges leaves the rest of the channel's cells two 2 um strips beside the memories: placement could not spread
# them there, and the cells stood at 80 to 120% density on each pin edge with the channel's middle empty
# (runs/placement_convergence.rst). Each region is a band of $read_band um down the channel's middle, where the
# read data of both columns meets, and the channel's other cells have the rest.
set read_band 6.0
set read_loads 0
foreach class {np p cpl} {
    foreach vc {0 1} {
        set memories {}
        foreach inst [$block getInsts] {
            if {[regexp "^u_q_${class}${vc}\\..*u_ram\$" [$inst getName]]} { lappend memories $inst }
        }
        set lo_right 0
        set hi_left 1e12
        set bottom 1e12
        set top 0
        foreach inst $memories {
            set box [$inst getBBox]
            if {[string match *_lo.u_ram [$inst getName]]} {
                set lo_right [expr {max($lo_right, [$box xMax])}]
            } else {
                set hi_left [expr {min($hi_left, [$box xMin])}]
            }
            set bottom [expr {min($bottom, [$box yMin])}]
            set top [expr {max($top, [$box yMax])}]
        }
        set centre [expr {($lo_right + $hi_left) / 2}]
        set half [dbu [expr {$read_band / 2}]]
        set region [odb::dbRegion_create $block read_${class}${vc}]
        odb::dbBox_create $region [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top
        set group [odb::dbGroup_create $region read_${class}${vc}]
        foreach memory $memories {
            foreach pin [$memory getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                foreach load [[$pin getNet] getITerms] {
                    set inst [$load getInst]
                    if {[$load isOutputSignal] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
                    set own 1
                    foreach input [$inst getITerms] {
                        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                        foreach other [[$input getNet] getITerms] {
                            if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock] && [lsearch -exact $memories [$other getInst]] < 0} { set own 0 }
                        }
                    }
                    if {!$own} continue
                    $group addInst $inst
                    incr read_loads
                }
            }
        }
    }
}
puts "floorplan: $read_loads first loads of memory read data held in their block's channel"

# pins
# Each interface is spread evenly, bit order rising from south to north and from west to east.
proc pin_list {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name] && [$term getSigType] ni {POWER GROUND}} { lappend names $name }
    }
    if {![llength $names]} { error "floorplan: no port matches $pattern" }
    return [lsort -dictionary $names]
}

proc spread_pins {names edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set layer M4; set location [list 0.1 [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]] }
            east  { set layer M4; set location [list [expr {$die_width - 0.1}] [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]] }
            south { set layer M5; set location [list [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}] 0.1] }
            north { set layer M5; set location [list [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}] [expr {$die_height - 0.1}]] }
        }
        set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.024 0.2}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

# tlp ingress, west, along the spine; control in the middle
set west_from [expr {$spine_bottom + 1.0}]
set west_to [expr {$spine_top - 1.0}]
set tlp_data [pin_list tlp_data*]
set tlp_control [concat [pin_list tlp_valid] [pin_list tlp_sop] [pin_list tlp_eop] [pin_list tlp_end_dw*] \
    [pin_list tlp_hdr_dw*] [pin_list tlp_ready] [pin_list tlp_room*]]
spread_pins [concat [lrange $tlp_data 0 255] $tlp_control [lrange $tlp_data 256 end]] west $west_from $west_to

# fdi, east, whole edge
set fdi_data [pin_list fdi_lp_data*]
set fdi_control [concat [pin_list fdi_lp_valid] [pin_list fdi_lp_irdy] [pin_list fdi_lp_stallack] \
    [pin_list fdi_lp_linkerror] [pin_list fdi_pl_trdy] [pin_list fdi_pl_stallreq] [pin_list fdi_pl_state_sts*]]
spread_pins [concat [lrange $fdi_data 0 255] $fdi_control [lrange $fdi_data 256 end]] east [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# credit link and axi4-lite, north, over the east region
set north_pins [concat [pin_list crd_*] [pin_list aclk] [pin_list aresetn] [pin_list axi_*]]
spread_pins $north_pins north [expr {$east_region + 1.0}] [expr {$core_right - 1.0}]

# clock, reset and scan enable, south, in the gap between the P and CPL blocks
# The clock trunk then runs north to the spine through rows that no memory pins crowd. The P VC1 channel, where
# it entered before, is the most crowded channel of the die.
set clock_x [expr {[dict get $block_x cpl] - $block_gap / 2}]
spread_pins [concat [pin_list rst_n] [pin_list clk] [pin_list scan_en]] south [expr {$clock_x - 1.5}] [expr {$clock_x + 1.5}]

# scan chains, south; chains 0 to 14 cover the core from west to east, chain 15 the aclk registers in the east
set chain_width [expr {($core_right - $core_left) / 15.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set center [expr {$chain < 15 ? $core_left + ($chain + 0.5) * $chain_width : $core_right - 4.0}]
    if {abs($center - $clock_x) < 3.0} { set center [expr {$clock_x + 3.0}] }
    spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$center - 1.0}] [expr {$center + 1.0}]
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$term getName] has no place" }
}

# taps, with a 2 um keep-out round each macro
tapcell -distance 25 -tapcell_master $platform(tap_cell) -endcap_master $platform(tap_cell) \
    -halo_width_x 2 -halo_width_y 2

save_stage 2_floorplan
report_design_area
