# Floorplan

source flow/setup.tcl

# Read the technology and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/synth/vct.v
link_design vct
read_sdc $sdc_file
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Measure the synthesized area
# Every flip-flop is counted at the area of its scan twin, because the swap comes after this step.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.1f um2 of cells with scan, %d macros of %.1f um2" $cell_area $macro_count $macro_area]

# Size the core for the target utilization
# Spares follow the larger of their area share and one cluster per 16 um square of free core, and taps
# stand every 25 um in each row. A core of 1.6 times its width in height is solved by iteration.
set utilization 0.62
set cluster_area 2.1
set spare_share 0.015
set spare_pitch 16.0
set tap_area [expr {0.108 * $row_height}]
set core_width 160.0
for {set round 0} {$round < 5} {incr round} {
    set core_height [expr {1.6 * $core_width}]
    set free_area [expr {$core_width * $core_height - $macro_area}]
    set clusters [expr {max(ceil($spare_share * $cell_area / $cluster_area), ceil($free_area / ($spare_pitch * $spare_pitch)))}]
    set taps [expr {($core_height / $row_height) * (ceil($core_width / 25.0) + 2)}]
    set total [expr {$cell_area + $macro_area + $clusters * $cluster_area + $taps * $tap_area}]
    set core_width [expr {sqrt($total / $utilization / 1.6)}]
}

# Hold the width to what the write band needs
# Six macros, two 18 um outer channels of 334 sites and the 22 um middle channel of 408 sites.
set macro_width 16.72
set macro_height 42.0
set band_sites [expr {2 * (204 + 620 + 334) + 620}]
set core_width [expr {max($core_width, ($band_sites + 2) * $site_width)}]

# Snap the core to sites and rows, and the die to 1.6 times its width
# The core keeps the 3,117 sites of the released outline, within its 46,490 um2 limit, so C0 and D0
# take their pins from the same places. Later netlists sized to more sites only fill the core more.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {6 * $row_height}]
set core_sites [expr {min(int(ceil($core_width / $site_width)), 3117)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_rows [expr {int(round((1.6 * $die_width - 2 * $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um (%.4f), core %.3f x %.3f um, %d spare clusters planned" \
    $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height [expr {int($clusters)}]]

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by name
set write_banks {}
set read_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp {^u_write_band/bank\[(\d+)\]\.u_sram/u_macro$} $plain -> bank]} {
        dict set write_banks $bank $name
    } elseif {[regexp {^u_read_band/bank\[(\d+)\]\.u_sram/u_macro$} $plain -> bank]} {
        dict set read_banks $bank $name
    } else {
        error "floorplan: macro $plain belongs to neither band"
    }
}
if {[dict size $write_banks] != 18 || [dict size $read_banks] != 4} {
    error "floorplan: found [dict size $write_banks] write-band and [dict size $read_banks] read-band macros, not 18 and 4"
}

# Place one macro
# The left macro of a pair is mirrored so that both face their channel, and every corner lies on the
# 0.048 um grid in y, which puts the macro pins on the M4 tracks.
proc place_bank {name x y orientation} {
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

# Centre the middle channel on the core, on a site edge
# Channel edges lie on sites, so a macro pair that stands back to back takes 621 sites (33.534 um)
# and a lone macro 310 sites. The 0.094 um left between the backs clears the 0.072 um spacing that
# M4 needs between the macros' wide obstructions, which 620 sites (0.040 um) broke in the router.
set core_top [expr {$margin_y + $core_height}]
set centre [expr {$margin_x + ($core_sites / 2) * $site_width}]
proc site_x {sites} {
    global centre site_width
    expr {$centre + $sites * $site_width}
}

# Place the write band in the north, three column pairs of three macros
# Tiers stand 3.36 um apart, which leaves the outer banks' wires a mouth on M2 and M4 between them.
# Pair 0 is west, 1 the middle and 2 east; bank k sits in pair k / 6, tier (k mod 6) / 2, side k mod 2.
set tier_pitch 45.36
set band_top [expr {floor(($core_top - 0.5) / 2.16) * 2.16}]
set band_bottom [expr {$band_top - 2 * $tier_pitch - $macro_height}]
set channel_edges [list \
    [list [site_x -1159] [site_x -825]] \
    [list [site_x -204] [site_x 204]] \
    [list [site_x 825] [site_x 1159]]]
dict for {bank name} $write_banks {
    set pair [expr {$bank / 6}]
    set tier [expr {($bank % 6) / 2}]
    set side [expr {$bank % 2}]
    lassign [lindex $channel_edges $pair] channel_left channel_right
    set y [expr {$band_bottom + $tier * $tier_pitch}]
    if {$side == 0} {
        place_bank $name [expr {$channel_left - $macro_width}] $y MY
    } else {
        place_bank $name $channel_right $y R0
    }
}

# Place the read band below it, two facing pairs on both sides of the middle channel
set read_bottom [expr {$band_bottom - $tier_pitch}]
set read_channels [list [list [site_x -848] [site_x -514]] [list [site_x 514] [site_x 848]]]
dict for {bank name} $read_banks {
    set pair [expr {$bank / 2}]
    set side [expr {$bank % 2}]
    lassign [lindex $read_channels $pair] channel_left channel_right
    if {$side == 0} {
        place_bank $name [expr {$channel_left - $macro_width}] $read_bottom MY
    } else {
        place_bank $name $channel_right $read_bottom R0
    }
}
puts [format "floorplan: write band %.2f to %.2f um, read band from %.2f um" $band_bottom [expr {$band_top}] $read_bottom]

# Cut rows around the macros and insert taps
# Halos of 37 sites leave 260 sites (14.04 um) of rows in the outer channels. Shorter pieces would get
# no tap and are dropped, with a limit just under 14 um because the end caps count against it.
set halo_x [expr {37 * $site_width}]
# Halos of 1.68 um above and below keep the mouths between tiers free of cells.
set halo_y 1.68
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 13.5
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set hx [expr {round($halo_x * $dbu)}]
        set hy [expr {round($halo_y * $dbu)}]
        $inst setHalo $hx $hy $hx $hy 0
    }
}

# Pin the clock and the core reset on the west edge at mid-height
# The candidate_ready budget leaves about 212 ps for clock insertion, clock-to-output and the
# output buffer, so the clock enters beside the candidate registers.
set middle_y [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 [format %.3f $middle_y]] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [format %.3f [expr {$middle_y - 2.0}]]] -force_to_die_boundary

# Group the other pins by interface and edge
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}
set west_channel [lindex $channel_edges 0]
set east_channel [lindex $channel_edges 2]
set_io_pin_constraint -pin_names [port_names {candidate_*}] -region left:10-120
set_io_pin_constraint -pin_names [port_names {track_read_*}] \
    -region [format "top:%.2f-%.2f" [lindex $west_channel 0] [lindex $west_channel 1]]
set_io_pin_constraint -pin_names [port_names {track_write_*}] \
    -region [format "top:%.2f-%.2f" [lindex $east_channel 0] [lindex $east_channel 1]]
set_io_pin_constraint -pin_names [port_names {vector_*}] \
    -region [format "right:%.2f-%.2f" [expr {$middle_y - 15}] [expr {$middle_y + 15}]]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_*}] \
    -region [format "bottom:%.2f-%.2f" 10 [expr {0.55 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] \
    -region [format "bottom:%.2f-%.2f" [expr {0.6 * $die_width}] [expr {$die_width - 10}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

save_stage floorplan
puts "floorplan: saved"
