# Floorplan of derivative D0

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

# Size the outline from the write band and the die cap
# D0 is C0's netlist in a compact outline: a rectangle 1.6 times as tall as it is wide, with a die of at
# most 41,200 um2 (the limit die_area_um2). The six macros of the band and its three channels fill the
# core's width, so the band sets the width: two pairs back to back (621 sites each), two lone outer
# macros (310 sites, flush with the core's edges), two outer channels of 334 sites (18.036 um, which
# leave rows of 260 sites, 14.04 um, inside the halos) and a middle channel of 400 sites (21.6 um).
# The height is 1.6 times the die's width, rounded to rows as A0 rounds it.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {6 * $row_height}]
set middle_half 200
set outer_channel 334
set pair_sites 621
set lone_sites 310
set core_sites [expr {2 * ($middle_half + $pair_sites + $outer_channel + $lone_sites)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_rows [expr {int(round((1.6 * $die_width - 2 * $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > 41200.0} { error [format "floorplan: die of %.1f um2 over the cap of 41,200 um2" $die_area] }
puts [format "floorplan: die %.3f x %.3f um (%.4f), %.1f um2, core %d sites x %d rows, %.3f x %.3f um" \
    $die_width $die_height [expr {$die_height / $die_width}] $die_area $core_sites $core_rows $core_width $core_height]
puts [format "floorplan: %.1f %% of the core in cells and macros before scan, spares and taps" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro size
set macro_width 16.72
set macro_height 42.0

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

# Group the write-band banks by the gates that their read data share
# Synthesis builds the read and drain multiplexers from gates that each take the read data of two or
# three banks, and it groups the banks alike for most bits. Banks that share gates go into one pair,
# and within a pair the couple (the two facing banks of a tier) that shares most with the other two
# takes the middle tier. The first level of both multiplexers then stays in each pair's own channel,
# and only its outputs cross to the middle channel. In run r25 bank k sat in pair k / 6, so that four of
# the six three-bank groups spanned two pairs and their gates gathered in the middle channel.
# Synthesis may also start a bit's multiplexer with gates that take one bank alone, so the read data are
# followed through up to four gate levels, and a gate counts where two couples' data first meet.
proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} { return 1 }
    }
    return 0
}

# Follow each bank's read data forward and note the couples that reach each gate
set reach {}
set frontier {}
dict for {bank name} $write_banks {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend frontier [list [$iterm getNet] [expr {$bank / 2}]]
    }
}
for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach entry $frontier {
        lassign $entry net couple
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set gate [$load getInst]
            if {[is_sequential $gate]} continue
            set gate_name [$gate getName]
            if {[dict exists $reach $gate_name] && $couple in [dict get $reach $gate_name]} continue
            dict lappend reach $gate_name $couple
            foreach output [$gate getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] $couple]
                }
            }
        }
    }
    set frontier $next
}

# Keep the gates where two couples meet and no gate before them merges couples
set gate_couples {}
dict for {gate_name couples} $reach {
    if {[llength $couples] < 2} continue
    set first 1
    foreach iterm [[$block findInst $gate_name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_name [[$driver getInst] getName]
            if {[dict exists $reach $driver_name] && [llength [dict get $reach $driver_name]] > 1} { set first 0 }
        }
    }
    if {$first} { dict set gate_couples $gate_name $couples }
}
if {[dict size $gate_couples] == 0} { error "floorplan: the read data of no two couples meet in a gate" }

# Count the gates that each two couples share
for {set a 0} {$a < 9} {incr a} {
    for {set b 0} {$b < 9} {incr b} { set shared($a,$b) 0 }
}
dict for {gate couples} $gate_couples {
    set couples [lsort -unique -integer $couples]
    foreach a $couples {
        foreach b $couples {
            if {$a != $b} { incr shared($a,$b) }
        }
    }
}
proc shared_with {couple others} {
    upvar #0 shared shared
    set count 0
    foreach other $others {
        if {$other != $couple} { incr count $shared($couple,$other) }
    }
    return $count
}
proc shared_within {couples} {
    set count 0
    foreach couple $couples { incr count [shared_with $couple $couples] }
    expr {$count / 2}
}
proc without {items taken} {
    lmap item $items { if {$item in $taken} continue; set item }
}

# Try every split of the nine couples into three pairs
set best_score -1
set rest {1 2 3 4 5 6 7 8}
for {set i 0} {$i < 8} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 8} {incr j} {
        set first [list 0 [lindex $rest $i] [lindex $rest $j]]
        set others [without $rest $first]
        for {set k 1} {$k < 6} {incr k} {
            for {set l [expr {$k + 1}]} {$l < 6} {incr l} {
                set second [list [lindex $others 0] [lindex $others $k] [lindex $others $l]]
                set third [without $others $second]
                set score [expr {[shared_within $first] + [shared_within $second] + [shared_within $third]}]
                if {$score > $best_score} {
                    set best_score $score
                    set best_pairs [list $first $second $third]
                }
            }
        }
    }
}
set r25_score [expr {[shared_within {0 1 2}] + [shared_within {3 4 5}] + [shared_within {6 7 8}]}]
puts "floorplan: $best_score gates shared within pairs, against $r25_score with bank k in pair k / 6"

# Put the couple that shares most with the others of its pair in the middle tier
set slot_of {}
set pair 0
foreach couples [lsort -integer -index 0 $best_pairs] {
    set middle [lindex $couples 0]
    foreach couple $couples {
        if {[shared_with $couple $couples] > [shared_with $middle $couples]} { set middle $couple }
    }
    set outer [lsort -integer [without $couples $middle]]
    foreach couple [list [lindex $outer 0] $middle [lindex $outer 1]] tier {0 1 2} {
        dict set slot_of [expr {2 * $couple}] [list $pair $tier 0]
        dict set slot_of [expr {2 * $couple + 1}] [list $pair $tier 1]
    }
    puts "floorplan: pair $pair holds couples [lindex $outer 0], $middle and [lindex $outer 1] from tier 0 up"
    incr pair
}

# Place the write band in the north, three column pairs of three macros
# Tiers stand 3.36 um apart, which leaves the outer banks' wires a mouth on M2 and M4 between them.
# Pair 0 is west, 1 the middle and 2 east. Side 0 of a tier is the mirrored west macro.
set tier_pitch 45.36
set band_top [expr {floor(($core_top - 0.5) / 2.16) * 2.16}]
set band_bottom [expr {$band_top - 2 * $tier_pitch - $macro_height}]
set outer_left [expr {-$middle_half - $pair_sites - $outer_channel}]
set outer_right [expr {-$middle_half - $pair_sites}]
set channel_edges [list \
    [list [site_x $outer_left] [site_x $outer_right]] \
    [list [site_x -$middle_half] [site_x $middle_half]] \
    [list [site_x [expr {-$outer_right}]] [site_x [expr {-$outer_left}]]]]
dict for {bank name} $write_banks {
    lassign [dict get $slot_of $bank] pair tier side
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

# Place each SRAM clock gate beside its macro's clock pin
# The gate drives the pin alone, so it is sized up for the pin's 25 fF and set at the end of a channel
# row next to the macro, GATE_ROWS rows below the pin's row (the make file passes it). Fixed there, it
# stays put through placement and repair. In the pin's own row, among the address, enable and clock
# pins at the macro's top corner, the gates crowded the mouths between the tiers.
set gate_rows $::env(GATE_ROWS)
if {![string is integer -strict $gate_rows] || $gate_rows < 0} { error "floorplan: GATE_ROWS '$gate_rows' is no row count" }
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_width [$gate_master getWidth]
set site [expr {round($site_width * $dbu)}]
proc overlaps_placed {row_box x0 x1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        if {[$box xMax] > $x0 && [$box xMin] < $x1} { return 1 }
    }
    return 0
}
foreach macro [concat [dict values $write_banks] [dict values $read_banks]] {
    set clock_pin [[$block findInst $macro] findITerm clk]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "floorplan: the clock of $macro does not come from a clock gate"
    }
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Take the row piece GATE_ROWS rows below the pin whose end lies nearest the pin
    set row_pitch [expr {round($row_height * $dbu)}]
    set core_bottom [[$block getCoreArea] yMin]
    set gate_y [expr {$core_bottom + ((($pin_y - $core_bottom) / $row_pitch) - $gate_rows) * $row_pitch}]
    set best_row ""
    set best_distance inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $gate_y} continue
        set distance [expr {min(abs([$box xMin] - $pin_x), abs([$box xMax] - $pin_x))}]
        if {$distance < $best_distance} {
            set best_row $row
            set best_distance $distance
        }
    }
    if {$best_row eq ""} { error "floorplan: no row below the clock pin of $macro" }
    set row_box [$best_row getBBox]

    # Step away from the macro to the first free sites
    if {abs([$row_box xMax] - $pin_x) < abs([$row_box xMin] - $pin_x)} {
        set x [expr {[$row_box xMax] - $gate_width}]
        set step [expr {-$site}]
    } else {
        set x [$row_box xMin]
        set step $site
    }
    while {[overlaps_placed $row_box $x [expr {$x + $gate_width}]]} {
        incr x $step
        if {$x < [$row_box xMin] || $x + $gate_width > [$row_box xMax]} {
            error "floorplan: no room in the row beside $macro"
        }
    }
    $gate swapMaster $gate_master
    $gate setOrient [$best_row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    set gate_box [$gate getBBox]
    set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x) + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)}]
    puts [format "floorplan: %s at %.3f %.3f, centre %.2f um from the clock pin" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] [expr {double($distance) / $dbu}]]
}

# Constrain the pins by interface and edge, in D0's own windows
# The placer draws the cells toward these regions rather than toward the placed pins. The windows
# follow D0's tiers: mid-height lies behind the lowest write-band tier, where there are no rows and
# M1 to M4 are blocked, so clk and rst_n enter in the mouth just below that tier and vector_* beside
# the read band, each as far from its tier as in A0.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# Read A0's pins and the bottoms of its two bands from A0's floorplan
set pin_def $::env(A0_FLOORPLAN_DEF)
set file [open $pin_def]
set text [read $file]
close $file
set a0_write_bottom inf
set a0_read_bottom inf
foreach {- name y} [regexp -all -inline {\n\s*- (u_(?:write|read)_band\S+u_macro) fakeram_256x64 \+ \S+ \( -?\d+ (-?\d+) \)} $text] {
    set y [expr {double($y) / $dbu}]
    if {[string match u_write_band* $name]} {
        set a0_write_bottom [expr {min($a0_write_bottom, $y)}]
    } else {
        set a0_read_bottom [expr {min($a0_read_bottom, $y)}]
    }
}
if {$a0_write_bottom == inf || $a0_read_bottom == inf} { error "floorplan: no band macros in $pin_def" }
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> a0_die_x a0_die_y]} { error "floorplan: no die in $pin_def" }
set a0_die_width [expr {double($a0_die_x) / $dbu}]
set a0_die_height [expr {double($a0_die_y) / $dbu}]

# Shifts by group, in whole tracks of the pin's layer (0.048 um on M4 across and M5 along)
# The west pins besides candidate_* and the east pins move with the bands; the north pins move with
# their channel's inner edge; the south pins are scaled with the die's width, keeping their order.
set track 0.048
proc tracks {length} {
    global track
    expr {round($length / $track) * $track}
}
set band_shift [tracks [expr {$band_bottom - $a0_write_bottom}]]
if {abs(($read_bottom - $a0_read_bottom) - $band_shift) > 0.01} {
    error "floorplan: the bands move apart from A0's ([expr {$band_bottom - $a0_write_bottom}] and [expr {$read_bottom - $a0_read_bottom}] um)"
}
set a0_centre [expr {$margin_x + (3117 / 2) * $site_width}]
set west_shift [tracks [expr {[lindex $channel_edges 0 1] - ($a0_centre - 825 * $site_width)}]]
set east_shift [tracks [expr {[lindex $channel_edges 2 0] - ($a0_centre + 825 * $site_width)}]]
set south_scale [expr {$die_width / $a0_die_width}]
puts [format "floorplan: pins move %.3f um with the bands, %.3f and %.3f um with the north channels, south by %.4f" \
    $band_shift $west_shift $east_shift $south_scale]

# Place every signal pin with A0's layer and shape, in A0's order along each edge
set first [string first "\nPINS " $text]
set last [string first "\nEND PINS" $text]
if {$first < 0 || $last < 0} { error "floorplan: no PINS section in $pin_def" }
set entries [lrange [split [string map [list "\n    - " \x01] [string range $text $first $last]] \x01] 1 end]

# Scale the south pins in A0's order, at least two tracks apart as A0's closest pins are
# Rounded each on its own, 13 pairs fell one track apart.
set south {}
foreach entry $entries {
    if {[regexp {^(\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} [regsub -all {\s+} $entry " "] -> name x y] && $y <= 100} {
        lappend south [list $name $x]
    }
}
set step [expr {round($track * $dbu)}]
set previous -inf
foreach pin [lsort -integer -index 1 $south] {
    lassign $pin name x
    set nx [expr {round([tracks [expr {double($x) / $dbu * $south_scale}]] * $dbu) + ($x % $step)}]
    if {$nx < $previous + 2 * $step} { set nx [expr {$previous + 2 * $step}] }
    dict set south_x $name $nx
    set previous $nx
}

set tech [[ord::get_db] getTech]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set taken 0
foreach entry $entries {
    set entry [regsub -all {\s+} $entry " "]
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
            $entry -> name layer x0 y0 x1 y1 status x y]} {
        error "floorplan: cannot read the pin entry '$entry'"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: A0 has pin $name, which D0 lacks" }
    set ux [expr {double($x) / $dbu}]
    set uy [expr {double($y) / $dbu}]
    if {$x <= 100} {
        # West edge
        if {![string match candidate_* $name]} { set uy [expr {$uy + $band_shift}] }
        set nx $x
        set ny [expr {round($uy * $dbu)}]
    } elseif {$x >= $a0_die_x - 100} {
        # East edge
        set nx [expr {$die_x - ($a0_die_x - $x)}]
        set ny [expr {round(($uy + $band_shift) * $dbu)}]
    } elseif {$y <= 100} {
        # South edge
        set nx [dict get $south_x $name]
        set ny $y
    } elseif {$y >= $a0_die_y - 100} {
        # North edge
        if {[string match track_read_* $name]} {
            set nx [expr {round(($ux + $west_shift) * $dbu)}]
        } elseif {[string match track_write_* $name]} {
            set nx [expr {round(($ux + $east_shift) * $dbu)}]
        } else {
            error "floorplan: no north rule for pin $name"
        }
        set ny [expr {$die_y - ($a0_die_y - $y)}]
    } else {
        error "floorplan: pin $name of A0 lies on no edge"
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$nx + $x0}] [expr {$ny + $y0}] [expr {$nx + $x1}] [expr {$ny + $y1}]
    # A pin placed by hand is FIRM in the database and FIXED in the DEF
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict set placed $name [list $layer [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]
    incr taken
}
if {$taken != [llength [$block getBTerms]]} {
    error "floorplan: $taken pins in $pin_def for [llength [$block getBTerms]] ports"
}

# Report each group's span
proc span {patterns axis} {
    global placed
    set low inf
    set high -inf
    set count 0
    dict for {name entry} $placed {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit} continue
        set value [lindex $entry [expr {$axis eq "x" ? 1 : 2}]]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        incr count
    }
    if {$count == 0} { error "floorplan: no pin matches $patterns" }
    list $count $low $high
}
foreach {label patterns axis} {
    candidate {candidate_*} y clk {clk} y rst_n {rst_n} y vector {vector_*} y
    track_read {track_read_*} x track_write {track_write_*} x
    apb {apb_* pclk presetn} x scan {scan_* test_mode} x
} {
    lassign [span $patterns $axis] count low high
    puts [format "floorplan: %-11s %3d pins, %s %.3f to %.3f um" $label $count $axis $low $high]
    set window($label) [list $low $high]
}

# The placer's regions, one track wider than each group's span
set west_channel [lindex $channel_edges 0]
set east_channel [lindex $channel_edges 2]
proc region {side label} {
    global window
    lassign $window($label) low high
    format "%s:%.2f-%.2f" $side [expr {$low - 0.5}] [expr {$high + 0.5}]
}
set_io_pin_constraint -pin_names [port_names {candidate_*}] -region [region left candidate]
set_io_pin_constraint -pin_names [port_names {track_read_*}] -region [region top track_read]
set_io_pin_constraint -pin_names [port_names {track_write_*}] -region [region top track_write]
set_io_pin_constraint -pin_names [port_names {vector_*}] -region [region right vector]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_*}] -region [region bottom apb]
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] -region [region bottom scan]
puts "floorplan: $taken pins placed from $pin_def"

save_stage floorplan
puts "floorplan: saved"
