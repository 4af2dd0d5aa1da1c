# ------------------------------------------------------------------
# floorplan.tcl      Die, pad ring, macros and power grid of the chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

stage_begin floorplan
set_thread_count 4

# --- Netlist ------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_lefs $macros [concat $pad_lefs [hard_block_views lef]]
read_kit_libs $corners $macros $extra_libs
read_verilog $build_dir/synth.v
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# The one block instance whose hierarchical name holds this element,
# such as u_bank0 in u_bank0.u_mem.
proc find_macro {element} {
    set pattern "(^|\[./\])[string map {. \\.} $element](\[./\]|\$)"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro $element matches [llength $found] block instances"
    }
    return [lindex $found 0]
}

# --- Core size ----------------------------------------------------
# Flops count at the area of their scan twins, which they become
# below, so the starting utilization holds with scan included.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# The spare islands come after global placement, and count here.
set spare_area [spare_planned_area]
set cell_area  [expr {$cell_area + $spare_area}]

set core_side [expr {$core_steps * $core_step}]
set start     [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
puts [format "starting utilization %.2f%% with %.0f um2 of spare islands, at most %.0f%%" \
    [expr {100 * $start}] $spare_area [expr {100 * $utilization}]]
if {$start > $utilization} {
    puts [format "WARNING the cells need %.0f um2 more than the core's share" \
        [expr {$cell_area + $macro_area - $utilization * $core_side * $core_side}]]
}

set pad_depth [um [[$db findMaster sg13g2_IOPadIn] getHeight]]
set margin    [expr {$sealring_space + $bondpad_size + $pad_depth + $core_to_pads}]
set margin    [expr {ceil($margin / $core_step) * $core_step}]
set die_side  [expr {$core_side + 2 * $margin}]

puts [format "cells %.0f um2 (%d flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "core %.2f um, die %.2f um" $core_side $die_side]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
make_kit_tracks

set core [$block getCoreArea]
if {abs([um [$core dx]] - $core_side) > 0.001 || abs([um [$core dy]] - $core_side) > 0.001} {
    flow_fail [format "the core came out %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
}

# --- Pad ring -----------------------------------------------------
# The supply pins are joined to their nets first, so the pad ring's
# supply buses carry those nets and not nets of their own.
add_global_connection -net VDD   -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS   -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [regexp {(?:^|[./])u_pad_(\w+)(?:[./]|$)} [$inst getName] -> name]} {
        dict set pads $name [$inst getName]
    }
}

# Every pad stands in the order list once, signal pads on their
# port's side and supply pads on the side that their name gives.
set listed {}
dict for {side names} $pad_sides {
    foreach name $names {
        if {![dict exists $pads $name]} { flow_fail "pad u_pad_$name is not in the netlist" }
        if {$name in $listed} { flow_fail "pad u_pad_$name is listed twice" }
        lappend listed $name
        if {[regexp {^(io)?v(dd|ss)_([nesw])\d*$} $name -> - - letter]} {
            set expected [dict get {n north e east s south w west} $letter]
        } else {
            regsub {_\d+$} $name {} port
            set expected [dict get $port_sides $port]
        }
        if {$side ne $expected} { flow_fail "pad u_pad_$name is on the $side side, not $expected" }
    }
}
foreach name [dict keys $pads] {
    if {$name ni $listed} { flow_fail "pad u_pad_$name has no place in the ring" }
}
flow_stop_on_failures

# The platform's pad LEF gives its corner cell the 1 um pad site, so
# both sites are made here at the pad cell's own sizes.
make_fake_io_site -name pad_site        -width 1          -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
    -corner_site pad_corner_site -offset [expr {$sealring_space + $bondpad_size}]

dict for {side names} $pad_sides {
    set row IO_[string toupper $side]
    place_pads -row $row -mode uniform [lmap name $names { dict get $pads $name }]
}
place_corners $pad_corner

# Fillers close every gap, so no two pads abut, which some of the
# kit's supply pads don't allow.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bondpad -offset $bondpad_offset [dict values $pads]
remove_io_rows

# The ports take the bond pads' TopMetal1 shape, since TopMetal2
# carries the supplies and nothing else.
set port_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        if {[lsearch -index 0 $boxes TopMetal2] < 0} continue
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer eq "TopMetal2"} {
                odb::dbBox_create $moved $port_layer $x0 $y0 $x1 $y1
            }
        }
        $moved setPlacementStatus FIRM
    }
}

# --- Macro rows ---------------------------------------------------
set core_x0  [um [$core xMin]]
set core_x1  [um [$core xMax]]
set core_y0  [um [$core yMin]]
set core_y1  [um [$core yMax]]
set center_x [expr {$core_x0 + $core_side / 2}]
set grid     [um [[$db getTech] getManufacturingGrid]]

proc on_grid {value} { expr {round($value / $::grid) * $::grid} }

set stack 0.0
set channel_rows 0
dict for {row content} $macro_rows {
    if {[dict exists $content channel]} {
        set stack [expr {$stack + [dict get $content channel]}]
        incr channel_rows
        continue
    }
    set height 0.0
    foreach name [dict get $content macros] {
        set height [expr {max($height, [um [[[find_macro $name] getMaster] getHeight]])}]
    }
    dict set macro_rows $row height $height
    set stack [expr {$stack + $height}]
}
set stack [expr {$stack + 2 * $bank_channel + 2 * $macro_row_gap}]
set spare [expr {$core_side - $stack}]
if {$spare < 0} {
    flow_fail [format "the macro rows need %.1f um more than the core side" [expr {-$spare}]]
    flow_stop_on_failures
}

# Rows down from the north edge until row C, up from the south edge
# after it. Row C takes atr_corr between the two bank channels.
set names [dict keys $macro_rows]
set middle [lsearch $names C]
set placed {}

proc place_row {row top} {
    set content [dict get $::macro_rows $row]
    if {[dict exists $content channel]} {
        return [expr {$top - [dict get $content channel] - $::spare / $::channel_rows}]
    }
    set height  [dict get $content height]
    set members [dict get $content macros]
    set orient  [dict get $content orient]
    set widths  [lmap name $members { um [[[find_macro $name] getMaster] getWidth] }]
    if {[llength $members] == 1} {
        set xs [list [expr {$::center_x - [lindex $widths 0] / 2}]]
    } else {
        set xs [list [expr {$::center_x - $::macro_gap / 2 - [lindex $widths 0]}] \
                     [expr {$::center_x + $::macro_gap / 2}]]
    }
    foreach name $members x $xs {
        set inst [find_macro $name]
        set inst_height [um [[$inst getMaster] getHeight]]
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu [on_grid $x]] \
                          [ord::microns_to_dbu [on_grid [expr {$top - $inst_height}]]]
        $inst setPlacementStatus FIRM
        lappend ::placed [list $row $name [$inst getName] $orient]
    }
    return [expr {$top - $height}]
}

# Two macro rows that meet keep macro_row_gap apart, because the
# SRAMs' Metal4 supply pins reach their edges and would short.
set row_top $core_y1
set previous channel
foreach row [lrange $names 0 [expr {$middle - 1}]] {
    set kind [expr {[dict exists [dict get $macro_rows $row] channel] ? "channel" : "macros"}]
    if {$kind eq "macros" && $previous eq "macros"} {
        set row_top [expr {$row_top - $macro_row_gap}]
    }
    set row_top [place_row $row $row_top]
    set previous $kind
}
set north_edge $row_top

set bottom $core_y0
set previous channel
foreach row [lreverse [lrange $names [expr {$middle + 1}] end]] {
    set content [dict get $macro_rows $row]
    if {[dict exists $content channel]} {
        set height [expr {[dict get $content channel] + $spare / $channel_rows}]
        set previous channel
    } else {
        set height [dict get $content height]
        if {$previous eq "macros"} { set bottom [expr {$bottom + $macro_row_gap}] }
        set previous macros
    }
    place_row $row [expr {$bottom + $height}]
    set bottom [expr {$bottom + $height}]
}

# Both bank channels are exactly bank_channel wide, because the
# channel rows have taken the spare height.
place_row C [expr {$north_edge - $bank_channel}]

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
check_macros
flow_stop_on_failures

# --- Unit columns -------------------------------------------------
set macro_x0 $core_x1
set macro_x1 $core_x0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set macro_x0 [expr {min($macro_x0, [um [$box xMin]])}]
    set macro_x1 [expr {max($macro_x1, [um [$box xMax]])}]
}
set columns [dict create \
    west [list $core_x0 [expr {$macro_x0 - $halo_x}]] \
    east [list [expr {$macro_x1 + $halo_x}] $core_x1]]

# A unit's logic is taken to scale with its named cells as the whole
# design's does, and its region is sized for that area at the
# placement density, centred on the core's height.
set named_area 0.0
foreach inst [$block getInsts] {
    if {![string match {_*} [$inst getName]] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
        set named_area [expr {$named_area + [master_area [$inst getMaster]]}]
    }
}
set logic_ratio [expr {$cell_area / $named_area}]
set core_mid    [expr {($core_y0 + $core_y1) / 2}]

dict for {side units} $unit_columns {
    lassign [dict get $columns $side] x0 x1
    set members {}
    set unit_area 0.0
    foreach inst [$block getInsts] {
        foreach unit $units {
            if {[string match "$unit.*" [$inst getName]]} {
                lappend members $inst
                set unit_area [expr {$unit_area + [master_area [$inst getMaster]]}]
                break
            }
        }
    }
    set height [expr {min($core_side, $unit_area * $logic_ratio / $place_density / ($x1 - $x0))}]
    set y0 [expr {$core_mid - $height / 2}]
    set y1 [expr {$core_mid + $height / 2}]

    set region [odb::dbRegion_create $block column_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region column_$side]
    foreach inst $members { $group addInst $inst }
    puts [format "column %s: %d cells of %s in %.0f x %.0f um" $side [llength $members] $units \
        [expr {$x1 - $x0}] $height]
}

# --- Scan flops ---------------------------------------------------
# The flops are swapped before the grid is built. The swap hooks each
# scan enable to the scan_en port, which here ends on its pad, so the
# enables move to the pad's core-side net.
set swapped [scan_swap_flops $scan_twins scan_en]
set port_net [[$block findBTerm scan_en] getNet]
set core_net [[[$block findInst [dict get $pads scan_en]] findITerm p2c] getNet]
foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} continue
    $iterm disconnect
    $iterm connect $core_net
}
puts "$swapped flops swapped to scan flops"

# --- Power grid ---------------------------------------------------
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring fed from the pads, TopMetal2 horizontal and TopMetal1
# vertical straps, and Metal1 rails along the rows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $strap_pitch \
    -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $strap_pitch \
    -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width \
    -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# atr_corr brings its supplies out as TopMetal1 stripes, which the
# TopMetal2 straps join from above.
set partition [find_macro u_corr]
define_pdn_grid -macro -name partition -instances [list [$partition getName]] \
    -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_supplies {VDD VSS}

# --- Reports ------------------------------------------------------
set out [open $report_dir/floorplan.txt w]
puts $out [format "%-18s %10.2f um" die_side    $die_side]
puts $out [format "%-18s %10.2f um" core_side   $core_side]
puts $out [format "%-18s %10.0f um2" cell_area  $cell_area]
puts $out [format "%-18s %10.0f um2" macro_area $macro_area]
puts $out [format "%-18s %10.1f %%" utilization \
    [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
puts $out [format "%-18s %10.2f um" channel_spare [expr {$spare / $channel_rows}]]
puts $out ""
foreach entry $placed {
    lassign $entry row name inst orient
    set box [[$block findInst $inst] getBBox]
    puts $out [format "%-3s %-8s %-3s %9.2f %9.2f %9.2f %9.2f" $row $name $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $out ""
dict for {side names} $pad_sides {
    puts $out "$side: [join $names]"
}
close $out
puts [read [set file [open $report_dir/floorplan.txt]]][close $file]

record_property core_side_um $core_side
record_property start_utilization $start
record_property spare_area_um2 $spare_area

stage_end
