# SLVT share of the standard cells
# Run from the project root: CHECK_DEF=build/vct/place/vct.def openroad -exit -no_splash scripts/slvt_share.tcl

set limit 25.0

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "slvt share: FAIL  no DEF (set CHECK_DEF to a layout's DEF)"
    exit 1
}
set def $::env(CHECK_DEF)

# Read the kit views of every flavor, so that a cell of any Vt is read
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def
puts "slvt share: read $def"

# Count the standard cells by flavor
# Taps, fill and decap hold no logic and are left out, as are the macros.
set counts {L 0 R 0 SL 0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        puts "slvt share: FAIL  [$inst getName] is a [$master getName], of no known flavor"
        exit 1
    }
    dict incr counts $flavor
}

# Judge the share
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt share: FAIL  no standard cells in $def"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt share: %d standard cells, %d LVT, %d RVT, %d SLVT" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
    puts [format "slvt share: FAIL  %.2f %% SLVT, over %.0f %%" $share $limit]
    exit 1
}
puts [format "slvt share: pass  %.2f %% SLVT (at most %.0f %%)" $share $limit]
