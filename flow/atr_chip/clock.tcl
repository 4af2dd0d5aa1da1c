# ------------------------------------------------------------------
# clock.tcl      Clock trunk, tree, macro skew and repair of the chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

stage_begin clock
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $build_dir/place.odb
load_timing
set_routing_resources {*}$signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {dbu} { ord::dbu_to_microns $dbu }

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc place_near {name master x y} {
    place_inst -name $name -cell $master -location [list $x $y]
    return [[ord::get_db_block] findInst $name]
}

# Latest arrival of the clock at a list of pins, in ns, min, mean and max.
proc clock_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [expr {1e9 * [sta::Pin_arrival $pin rise max]}]
        if {abs($arrival) < 100.0} { lappend values $arrival }
    }
    if {![llength $values]} { error "no clock arrival at $pins" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# --- Clock root ---------------------------------------------------
# The root buffer stands at the clk pad's core pin in the southwest
# corner, and the trunk leaves it northward along the west column.
set root     [$block findInst u_clkrst.u_clk_root]
set root_net [[$root findITerm X] getNet]
set pad_pin  [[$block findInst u_padring.u_pad_clk.u_io] findITerm p2c]

set pad_x   [um [[$pad_pin getBBox] xMin]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_mid [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]

set trunk_x [expr {$core_x0 + $trunk_offset}]
$root setLocation [ord::microns_to_dbu $pad_x] [ord::microns_to_dbu [expr {$core_y0 + $kit_row_height}]]

# --- Trunk --------------------------------------------------------
# Buffers at even steps from the root up to the middle of the core.
# Each trunk net gets double width and spacing, and the last one, the
# tap, feeds the tree.
create_ndr -name clock_trunk -width *2 -spacing *2

set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
}

set root_y [um [[$root getBBox] yMin]]
set levels [expr {int(ceil(($core_mid - $root_y) / $trunk_step))}]
set step   [expr {($core_mid - $root_y) / $levels}]

set driver_net  $root_net
set trunk_nets  [list [$root_net getName]]
set trunk_cells [list [$root getName]]
for {set level 1} {$level <= $levels} {incr level} {
    set buffer [place_near clock_trunk_buffer_$level $trunk_buffer $trunk_x [expr {$root_y + $level * $step}]]
    [$buffer findITerm A] connect $driver_net
    set driver_net [new_clock_net clock_trunk_$level]
    [$buffer findITerm X] connect $driver_net
    lappend trunk_nets  [$driver_net getName]
    lappend trunk_cells [$buffer getName]
}
set tap_net $driver_net

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
foreach name [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net $name
}

# The hand-placed cells are legalized once and then fixed.
detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]

# --- Tree ---------------------------------------------------------
if {![flow_hook clock_tree]} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter
}

reload_constraints_after_tree
set_layout_exceptions
estimate_parasitics -placement

# --- Macro skew ---------------------------------------------------
# Each SRAM clock pin must arrive 0.2 to 0.4 ns before the registers
# that capture its outputs. The tree balances atr_corr's own insertion
# delay against the chip's registers, so every SRAM, banks included,
# is held to the mean arrival at the chip's registers. A pin that
# arrives too late moves up the tree to the net that feeds its leaf
# buffer, which is removed once it drives nothing.
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master ni $macros && $master ne "atr_corr"} { lappend register_pins $pin }
}
lassign [clock_arrivals $register_pins] tree_min register_mean tree_max
puts [format "tree: registers %.3f to %.3f ns, mean %.3f ns" $tree_min $tree_max $register_mean]

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            lappend sram_pins $iterm
        }
    }
}

foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    for {set move 0} {$move < 4} {incr move} {
        set lead [expr {$register_mean - [lindex [clock_arrivals [get_pins $name]] 1]}]
        if {$lead >= $macro_lead_min} break
        set leaf_net [$iterm getNet]
        set leaf [[$leaf_net getFirstOutput] getInst]
        if {[$leaf isDoNotTouch] || [[$leaf getMaster] getName] ni $clock_buffers} break
        set parent_net [[$leaf findITerm A] getNet]
        if {[sink_count $parent_net] >= 8 && [sink_count $leaf_net] > 1} break
        disconnect_pin [$leaf_net getName] $name
        connect_pin [$parent_net getName] $name
        if {[sink_count $leaf_net] == 0} {
            set leaf_name [$leaf getName]
            disconnect_pin [$parent_net getName] $leaf_name/A
            delete_instance $leaf_name
            delete_net [$leaf_net getName]
        }
        estimate_parasitics -placement
    }
    puts [format "SRAM clock %-40s lead %.3f ns after %d moves" $name $lead $move]
}

# --- Repair -------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# --- Reports ------------------------------------------------------
estimate_parasitics -placement
check_constraints

set sram_names [lmap iterm $sram_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
lassign [clock_arrivals $register_pins] register_min register_mean register_max
lassign [clock_arrivals $sram_names] sram_min sram_mean sram_max
set out [open $report_dir/clock_arrivals.txt w]
puts $out [format "%-22s %8.3f %8.3f %8.3f" "registers (ns)" $register_min $register_mean $register_max]
puts $out [format "%-22s %8.3f %8.3f %8.3f" "SRAM clock pins (ns)"  $sram_min $sram_mean $sram_max]
puts $out [format "%-22s %8.3f" "SRAM lead (ns)" [expr {$register_mean - $sram_mean}]]
puts $out [format "%-22s %8.3f" "atr_corr clk pin (ns)" [lindex [clock_arrivals [get_pins u_corr/clk]] 1]]
puts $out [format "%-22s %8d" "trunk buffers" $levels]
puts $out ""
foreach pin $sram_names {
    set lead [expr {$register_mean - [lindex [clock_arrivals $pin] 1]}]
    set mark [expr {$lead < $macro_lead_min || $lead > $macro_lead_max ? "outside" : ""}]
    puts $out [format "%-40s %8.3f %s" [get_full_name $pin] $lead $mark]
}
close $out
puts [read [set file [open $report_dir/clock_arrivals.txt]]][close $file]

report_clock_skew > $report_dir/clock_skew.rpt
report_stage

stage_end
