# ==============================================================================
# floorplan.tcl : L-shaped outline, macros, pins and taps
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/synth/opm.v -corners slow -timing -dont_use

# ------------------------------------------------------------------------------
# Fixed outline
# ------------------------------------------------------------------------------
# The L is the box less its northeast quarter, so it holds three quarters of
# the box. Utilization is (cell area + macro area) over the area of the L.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set side $box_side
set half [expr {$side / 2.0}]
set util [expr {($cell_area + $macro_area) / (0.75 * $side * $side)}]
if {abs($side / $box_step - round($side / $box_step)) > 1e-6} {
    error [format "box side %.2f um is not a multiple of the %.2f um step" $side $box_step]
}
if {$util > $max_utilization} {
    error [format "netlist needs %.1f%% of the fixed L, over the %.0f%% ceiling" [expr {100.0 * $util}] [expr {100.0 * $max_utilization}]]
}

set die  [list 0 0  $side 0  $side $half  $half $half  $half $side  0 $side]
set m    $core_margin
set core [list $m $m  [expr {$side - $m}] $m  [expr {$side - $m}] [expr {$half - $m}] \
               [expr {$half - $m}] [expr {$half - $m}]  [expr {$half - $m}] [expr {$side - $m}]  $m [expr {$side - $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $build/floorplan/floorplan.rpt w]
puts $report [format "cell_area_um2    %10.1f" $cell_area]
puts $report [format "macro_area_um2   %10.1f" $macro_area]
puts $report [format "box_side_um      %10.2f" $side]
puts $report [format "l_area_um2       %10.1f" [expr {0.75 * $side * $side}]]
puts $report [format "utilization_pct  %10.2f" [expr {100.0 * $util}]]
close $report

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
# Routing obstructions on every metal keep wires and straps of this block out
# of the quarter that belongs to the neighbouring block.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set notch [lmap value [list $half $half $side $side] { ord::microns_to_dbu $value }]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
# Each row holds two facing pairs, FN then N, so that both pin edges of a pair
# face one channel. Banks 0 to 7 sit in the northwest quadrant against the
# notch, banks 8 to 15 in the southeast quadrant next to the hub.
proc bank_index {inst} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    return $index
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_cell} { lappend banks [list [bank_index $inst] $inst] }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16} { error "expected 16 banks, found [llength $banks]" }

set macro_master [[lindex $banks 0 1] getMaster]
set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set block_width  [expr {4 * $macro_width + 2 * $pin_channel + $pair_gap}]
set offsets [list 0.0 [expr {$macro_width + $pin_channel}] \
                  [expr {2 * $macro_width + $pin_channel + $pair_gap}] \
                  [expr {3 * $macro_width + 2 * $pin_channel + $pair_gap}]]
set orients {MY R0 MY R0}

# Macro pins land on M4 tracks when the origin sits on a multiple of 2.16 um, so
# rows snap to that pitch and columns to the site, always away from the notch
# and the die edge.
set row_pitch 2.16
set nw_x   [expr {$half - $macro_margin - $block_width}]
set nw_top [expr {floor(($side - $macro_margin - $macro_height) / $row_pitch) * $row_pitch}]
set nw_low [expr {ceil(($half + $hub_gap) / $row_pitch) * $row_pitch}]
set se_x   [expr {$half + $hub_gap}]
set se_low [expr {ceil($macro_margin / $row_pitch) * $row_pitch}]
set se_top [expr {floor(($half - $macro_margin - $macro_height) / $row_pitch) * $row_pitch}]
if {$se_top - $se_low < $macro_height + $row_gap} { error "southeast banks do not fit below the notch" }
if {$nw_top - $nw_low < $macro_height + $row_gap} { error "northwest banks do not fit above the hub" }

foreach entry $banks {
    lassign $entry index inst
    set column [expr {$index % 4}]
    set row    [expr {($index % 8) / 4}]
    if {$index < 8} {
        set x [expr {floor(($nw_x + [lindex $offsets $column]) / 0.054) * 0.054}]
        set y [expr {$row ? $nw_low : $nw_top}]
    } else {
        set x [expr {ceil(($se_x + [lindex $offsets $column]) / 0.054) * 0.054}]
        set y [expr {$row ? $se_top : $se_low}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $column] -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x 1.08 -halo_width_y 0.54

# ------------------------------------------------------------------------------
# Hub fence
# ------------------------------------------------------------------------------
# The southwest quadrant inside the west and south bands holds the crossbars,
# their register and the read select register, and nothing else.
set hub [list $west_band $south_band $half $half]
set region [odb::dbRegion_create $block hub]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $hub { ord::microns_to_dbu $value }]
set group [odb::dbGroup_create $region hub]
set fenced 0
foreach inst [$block getInsts] {
    foreach pattern $hub_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr fenced
            break
        }
    }
}
puts "hub fence: $fenced cells"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Lanes face the west edge with each lane's operand and write-back bits side by
# side. The load/unload port takes the west half of the south edge, and the
# register port, clocks, resets and scan the east edge below the notch.
for {set lane 0} {$lane < 16} {incr lane} {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend names "opd_data\[$bit\]" "wb_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $names -group -order
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}
set west  [port_names {opd_* wb_*}]
set south [port_names {ls_*}]
set east  [port_names {clk reg_clk rst_n reg_rst_n reg_* scan_*}]
set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $south -region bottom:[expr {$core_margin}]-[expr {$half - $core_margin}]
set_io_pin_constraint -pin_names $east  -region right:[expr {$core_margin}]-[expr {$half - $core_margin}]
place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers -corner_avoidance 2.0

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint floorplan
