source flow/setup.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, narrow M5 straps that also cross the memories, M6 straps between them, and an M7 to M9
# mesh whose M9 straps are the block's supply pins. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing, so these
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: the M5 straps land on their M4 supply stripes
define_pdn_grid -name memories -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

# M6 straps stop at the memories. M6 is the one horizontal layer over a memory, and the straps took 14% of its
# tracks there. The memories draw their supply through the M5 straps onto their M4 stripes, which the M6 straps
# outside the memories feed. pdngen cuts its straps at obstructions, so each memory gets an M6 obstruction for
# the grid's sake alone.
set m6 [[ord::get_db_tech] findLayer M6]
set strap_stops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend strap_stops [odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $strap_stops { odb::dbObstruction_destroy $obstruction }

source flow/check_supply.tcl

save_stage 3_pdn
