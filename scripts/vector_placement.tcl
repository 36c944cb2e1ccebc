# Valid-vector placement per write-band bank
# Run from the project root: VECTOR_DEF=build/c0/place/vct.def openroad -exit -no_splash scripts/vector_placement.tcl
# Prints, for each bank, the centroid of its valid-vector flip-flops, its distance to the bank's macro
# (0 over the macro), the mean distance of the flip-flops from their centroid, and the same for the macro.

set bank_count 18
set vector_bits 256

if {![info exists ::env(VECTOR_DEF)] || ![file exists $::env(VECTOR_DEF)]} {
    puts "vector placement: FAIL  VECTOR_DEF is not set or names no file"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(VECTOR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gather each bank's flip-flop centres and its macro
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_write_band/bank\[([0-9]+)\]\.u_valid_vector/valid\[[0-9]+\]} $name -> bank]} {
        set box [$inst getBBox]
        lappend centres($bank) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } elseif {[regexp {^u_write_band/bank\[([0-9]+)\]\.u_sram/u_macro$} $name -> bank]} {
        set box [$inst getBBox]
        set macro($bank) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Report each bank
set total 0.0
set worst 0.0
puts "bank  flip-flops  centroid x, y (um)  to macro (um)  spread (um)"
for {set bank 0} {$bank < $bank_count} {incr bank} {
    if {![info exists centres($bank)] || [llength $centres($bank)] != $vector_bits || ![info exists macro($bank)]} {
        puts "vector placement: FAIL  bank $bank lacks its $vector_bits flip-flops or its macro"
        exit 1
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $centres($bank) {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / $vector_bits}]
    set cy [expr {$sum_y / $vector_bits}]
    set spread 0.0
    foreach point $centres($bank) {
        lassign $point x y
        set spread [expr {$spread + hypot($x - $cx, $y - $cy)}]
    }
    set spread [expr {$spread / $vector_bits}]
    lassign $macro($bank) x0 y0 x1 y1
    set dx [expr {max($x0 - $cx, 0.0, $cx - $x1)}]
    set dy [expr {max($y0 - $cy, 0.0, $cy - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
    puts [format "%4d  %10d  %7.1f, %7.1f   %13.1f  %11.1f" $bank $vector_bits $cx $cy $distance $spread]
}
puts [format "vector placement: mean distance to the macro %.1f um, worst %.1f um" [expr {$total / $bank_count}] $worst]
