# ------------------------------------------------------------------
# change.tcl      DROPPED count and CHIP_ID on the release 1.2 layout
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

# The change reads the final database of release 1.2 and writes its
# own folder, so the release 1.2 stages stay as they are. ECO_OUT
# names another folder, and ECO_BAD_CLOCK = 1 hangs the counter on a
# queue entry's gated leaf, a bad case that equivalence must fail.
stage_begin change
set start_dir  $build_dir
set build_dir  build/atr_chip_eco
if {[info exists ::env(ECO_OUT)]} { set build_dir $::env(ECO_OUT) }
set bad_clock [expr {[info exists ::env(ECO_BAD_CLOCK)] && $::env(ECO_BAD_CLOCK)}]
set report_dir $build_dir/reports/change
file mkdir $report_dir
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $start_dir/final.odb
reload_constraints_after_tree
set_layout_exceptions
set_kit_rc
set_dont_use $dont_use
set_routing_resources {*}$signal_layers

set db    [ord::get_db]
set block [ord::get_db_block]

set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [$inst isDoNotTouch] }
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Database names escape the brackets of a Verilog name.
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

# Registers by their RTL name: synthesis appends the cell's kind after
# a dollar sign, which the layout keeps.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set mark [string first {$_} $name]
    if {$mark > 0} { dict set registers [string range $name 0 [expr {$mark - 1}]] $inst }
}

proc register {name} {
    set key [odb_name $name]
    if {![dict exists $::registers $key]} { error "no register $name in the start layout" }
    return [dict get $::registers $key]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc q_net {name} { pin_net [register $name] Q }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc sink_count {net} {
    set count [llength [$net getITerms]]
    if {[driver_of $net] ne "NULL"} { incr count -1 }
    return [expr {$count + [$net getBTermCount]}]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# --- Names from the patched synthesis -----------------------------
# The counter's registers take the names that synthesis of the
# patched RTL gives them, since equivalence pairs registers by name.
set synth_netlist build/eco/synth.v
set file [open $synth_netlist]
set netlist [read $file]
close $file
set counter_names [lsort -unique [regexp -all -inline {u_host\.dropped_count\[\d+\]\$_\w+} $netlist]]
if {[llength $counter_names] != 8} {
    error "the patched netlist holds [llength $counter_names] counter registers, not 8"
}
set counter_names [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} $a -> i
    regexp {\[(\d+)\]} $b -> j
    expr {$i - $j}
}}} $counter_names]
puts "change: counter registers [join $counter_names { }]"

# --- Signals of the host ------------------------------------------
# The queue drops a push when it holds 16 at the start of the cycle:
# push and a count of exactly 16 (5 bits).
set push [q_net u_acq.rec_push]
for {set bit 0} {$bit < 5} {incr bit} { lappend count [q_net u_host.u_queue.count\[$bit\]] }
set fetch [q_net u_host.u_spi.fetch]
for {set bit 0} {$bit < 7} {incr bit} { lappend address [q_net u_host.u_spi.reg_addr\[$bit\]] }

# The read word is loaded into shift_out in the fetch cycle. Its data
# pins see reg_rdata then, which reads 0 at 0x0E in release 1.2, so an
# OR of the count into bits 7:0 under fetch and address 0x0E adds the
# register, and CHIP_ID changes only bits 1:0 (DA71 to DA72).
for {set bit 0} {$bit < 8} {incr bit} {
    set inst [register u_host.u_spi.shift_out\[$bit\]]
    lappend read_regs $inst
    lappend read_data [pin_net $inst D]
}

set queue_regs {}
for {set bit 0} {$bit < 5} {incr bit} { lappend queue_regs [register u_host.u_queue.count\[$bit\]] }
set counter_site [centroid [concat $queue_regs $read_regs]]
set read_site    [centroid $read_regs]
puts [format "change: counter near (%.1f, %.1f) um, read logic near (%.1f, %.1f) um" \
    [um [lindex $counter_site 0]] [um [lindex $counter_site 1]] \
    [um [lindex $read_site 0]] [um [lindex $read_site 1]]]

# ------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------
# Every new cell and net starts with change_, apart from the counter
# registers and their outputs, which carry the RTL's names.
set added {}
set first_site {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

proc add_cell {name master site pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { error "instance $name exists" }
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
    dict set ::first_site $inst $site
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect $net
    }
    lappend ::added $inst
    return $inst
}

# A gate with its output on a new net of the gate's name and _out.
proc gate {name master site pins output} {
    set net [new_net ${name}_out]
    add_cell $name $master $site [concat $pins [list $output $net]]
    return $net
}

# --- Drop condition -----------------------------------------------
set count_low [gate change_count_low sg13g2_nor4_1 $counter_site \
    [list A [lindex $count 0] B [lindex $count 1] C [lindex $count 2] D [lindex $count 3]] Y]
set dropped [gate change_dropped sg13g2_and3_1 $counter_site \
    [list A $push B [lindex $count 4] C $count_low] X]

# --- Counter ------------------------------------------------------
# Ripple increment under the drop: sum = q ^ carry, carry = carry & q.
set counter_q {}
foreach name $counter_names {
    regexp {^(.*)\$} $name -> base
    lappend counter_q [new_net [odb_name $base]]
}
set carry $dropped
set counter_d {}
for {set bit 0} {$bit < 8} {incr bit} {
    set q [lindex $counter_q $bit]
    lappend counter_d [gate change_count_sum_$bit sg13g2_xor2_1 $counter_site [list A $q B $carry] X]
    if {$bit < 7} {
        set carry [gate change_count_carry_$bit sg13g2_and2_1 $counter_site [list A $carry B $q] X]
    }
}

set flop_master sg13g2_sdfrbpq_1
set counter_regs {}
foreach name $counter_names q $counter_q d $counter_d {
    lappend counter_regs [add_cell [odb_name $name] $flop_master $counter_site [list D $d Q $q]]
}

# --- Read data ----------------------------------------------------
# Address 0x0E (000 1110) and address 0x00, both in the fetch cycle
lassign $address a0 a1 a2 a3 a4 a5 a6
set upper_zero [gate change_read_upper_zero sg13g2_nor3_1 $read_site [list A $a6 B $a5 C $a4] Y]
set e_ones     [gate change_read_e_ones sg13g2_and4_1 $read_site [list A $a3 B $a2 C $a1 D $fetch] X]
set a0_low     [gate change_read_a0_low sg13g2_inv_1 $read_site [list A $a0] Y]
set read_e     [gate change_read_e sg13g2_and3_1 $read_site [list A $upper_zero B $e_ones C $a0_low] X]
set lower_zero [gate change_read_lower_zero sg13g2_nor4_1 $read_site [list A $a3 B $a2 C $a1 D $a0] Y]
set read_id_n  [gate change_read_id_n sg13g2_nand3_1 $read_site [list A $upper_zero B $lower_zero C $fetch] Y]
set read_id    [gate change_read_id sg13g2_inv_1 $read_site [list A $read_id_n] Y]

# CHIP_ID bit 0 is cleared and bit 1 set; then each of bits 7:0 takes
# the count at 0x0E.
set keep_0  [gate change_read_keep_0 sg13g2_and2_1 $read_site [list A [lindex $read_data 0] B $read_id_n] X]
set set_1   [gate change_read_set_1 sg13g2_or2_1 $read_site [list A [lindex $read_data 1] B $read_id] X]
set word_in [lreplace $read_data 0 1 $keep_0 $set_1]
for {set bit 0} {$bit < 8} {incr bit} {
    set data [gate change_read_data_$bit sg13g2_a21o_1 $read_site \
        [list A1 $read_e A2 [lindex $counter_q $bit] B1 [lindex $word_in $bit]] X]
    set pin [[lindex $read_regs $bit] findITerm D]
    $pin disconnect
    $pin connect $data
}

# --- Fanout of the tapped nets ------------------------------------
# A tapped net that would pass the fanout limit of 8 hands its new
# loads to a buffered copy of itself with room, the output of one of
# its buffers, or else to one new buffer.
set max_fanout 8

proc copies_of {net} {
    set copies [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend copies {*}[copies_of $out] }
        }
    }
    return $copies
}

set tapped [concat [list $push $fetch] $count $address [lrange $read_data 0 1]]
set taps 0
foreach net [lsort -unique $tapped] {
    if {[sink_count $net] <= $max_fanout} continue
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $added} { lappend moved $iterm }
    }
    set target ""
    foreach copy [lrange [copies_of $net] 1 end] {
        if {[sink_count $copy] + [llength $moved] <= $max_fanout} { set target $copy; break }
    }
    if {$target eq ""} {
        if {[sink_count $net] - [llength $moved] + 1 > $max_fanout} {
            error "[$net getName] has [expr {[sink_count $net] - [llength $moved]}] loads and no copy with room"
        }
        set name change_tap_$taps
        incr taps
        set target [new_net ${name}_out]
        foreach iterm $moved { $iterm disconnect }
        add_cell $name sg13g2_buf_1 [centroid [lmap iterm $moved { $iterm getInst }]] [list A $net X $target]
    } else {
        foreach iterm $moved { $iterm disconnect }
    }
    foreach iterm $moved { $iterm connect $target }
    lappend tapped $target
    puts "change: [llength $moved] new loads of [$net getName] on [$target getName]"
}

# ------------------------------------------------------------------
# Clock, reset and scan enable of the counter
# ------------------------------------------------------------------
# --- Clock --------------------------------------------------------
# The counter must count in a drop cycle, when every entry gate of the
# queue is closed, so it hangs only on free-running leaves of the
# host's branch: nets whose loads are clock pins of registers, with
# nothing but buffers between them and the clock pad.
proc free_running {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} { return 1 }
        if {![string match sg13g2_buf_* $master]} { return 0 }
        set net [pin_net [$driver getInst] A]
    }
    return 0
}

proc leaf_of_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} { return 0 }
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} { return 0 }
    }
    return 1
}

set clock_leaves {}
foreach inst [$block getInsts] {
    if {![string match u_host.* [$inst getName]] || $inst in $added} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[dict exists $clock_leaves [$net getName]]} continue
    if {![leaf_of_registers $net] || ![free_running $net]} continue
    dict set clock_leaves [$net getName] $net
}
puts "change: [dict size $clock_leaves] free-running leaves in the host"

# Nets by the distance of their driver from a point, with the room
# that each has under the fanout limit.
proc by_distance {nets site} {
    set ranked {}
    foreach net $nets {
        set room [expr {$::max_fanout - [sink_count $net]}]
        if {$room <= 0} continue
        lappend ranked [list [distance [center [[driver_of $net] getInst]] $site] $net $room]
    }
    lsort -integer -index 0 $ranked
}

# Each register takes the nearest net with room. A held net is lifted
# from dont_touch only for the connection.
proc hang {insts pin nets what} {
    set ranked [by_distance $nets [centroid $insts]]
    set used {}
    foreach inst $insts {
        if {![llength $ranked]} { error "no $what net with room for [$inst getName]" }
        lassign [lindex $ranked 0] length net room
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $held
        dict lappend used [$net getName] [$inst getName]
        if {$room == 1} {
            set ranked [lrange $ranked 1 end]
        } else {
            lset ranked 0 2 [expr {$room - 1}]
        }
    }
    dict for {name loads} $used {
        set net [$::block findNet $name]
        puts [format "change: %-14s %-34s %d loads, %d new, held %d" $what $name \
            [sink_count $net] [llength $loads] [$net isDoNotTouch]]
    }
    return [lmap name [dict keys $used] { $::block findNet $name }]
}

if {$bad_clock} {
    set clock_leaves {}
    foreach inst [$block getInsts] {
        if {![string match u_host.u_queue.g_entry* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[free_running [$clock_pin getNet]]} continue
        dict set clock_leaves [[$clock_pin getNet] getName] [$clock_pin getNet]
    }
    set max_fanout 64
    puts "change: bad case, [dict size $clock_leaves] gated leaves of the queue entries"
}
set clock_nets [hang $counter_regs CLK [dict values $clock_leaves] clock]
set max_fanout 8

# --- Reset --------------------------------------------------------
# Reset-tree leaves drive RESET_B pins only.
set reset_leaves {}
foreach net [$block getNets] {
    if {![string match reset_tree_*_out [$net getName]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "RESET_B"} { set leaf 0 }
    }
    if {$leaf} { lappend reset_leaves $net }
}
set reset_nets [hang $counter_regs RESET_B $reset_leaves reset]

# --- Scan enable --------------------------------------------------
# The scan-enable nets that drive the host's SCE pins
set enable_leaves {}
foreach inst [$block getInsts] {
    if {![string match u_host.* [$inst getName]] || $inst in $added} continue
    set enable_pin [$inst findITerm SCE]
    if {$enable_pin eq "NULL" || [$enable_pin getNet] eq "NULL"} continue
    dict set enable_leaves [[$enable_pin getNet] getName] [$enable_pin getNet]
}
set enable_nets [hang $counter_regs SCE [dict values $enable_leaves] "scan enable"]

# --- Scan chain ---------------------------------------------------
# The counter joins the chain link between two host registers nearest
# to it: A fed B, and now feeds the counter, whose registers follow in
# the order of x, and the last of them feeds B.
set link {}
foreach inst [$block getInsts] {
    if {![string match u_host.* [$inst getName]] || $inst in $added} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set driver [driver_of [$scan_in getNet]]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
    set previous [$driver getInst]
    if {![string match u_host.* [$previous getName]]} continue
    set length [expr {[distance [center $inst] $counter_site] + [distance [center $previous] $counter_site]}]
    if {![llength $link] || $length < [lindex $link 0]} { set link [list $length $previous $inst] }
}
lassign $link length link_from link_to

# The chain of that link, found by walking scan inputs back to the
# chain's port or to the partition's scan output
proc chain_start {inst} {
    for {set steps 1} {$steps < 10000} {incr steps} {
        set net [pin_net $inst SCD]
        set driver [driver_of $net]
        while {$driver ne "NULL" && [regexp {^sg13g2_(buf_|dlygate|inv_)} [[[$driver getInst] getMaster] getName]]} {
            set net [pin_net [$driver getInst] A]
            set driver [driver_of $net]
        }
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
            set from [expr {$driver eq "NULL" ? [$net getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
            return [list $steps $from]
        }
        set inst [$driver getInst]
    }
    error "no chain start behind [$inst getName]"
}
lassign [chain_start $link_from] steps chain_from
if {![regexp {scan_(?:in|out)\D{0,3}(\d)} $chain_from -> chain]} {
    error "the chain start $chain_from names no chain"
}

set chain_regs [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $counter_regs]
set link_pin [$link_to findITerm SCD]
set link_net [$link_pin getNet]
$link_pin disconnect
set previous $link_net
foreach inst $chain_regs {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
}
$link_pin connect $previous
puts "change: chain $chain ($steps flops from $chain_from) runs [$link_from getName] -> counter -> [$link_to getName]"

# The chain lengths that the scan shift check sizes its pattern by
set file [open $start_dir/reports/place/scan_lengths.txt]
set lengths [read $file]
close $file
set out [open $build_dir/reports/scan_lengths.txt w]
set totals {}
foreach line [split [string trim $lengths] \n] {
    if {![regexp {^chain\s+(\d+)\s+chip\s+(\d+)\s+partition\s+(\d+)\s+total\s+(\d+)} $line -> index own inner total]} continue
    if {$index == $chain} {
        incr own 8
        incr total 8
    }
    lappend totals $total
    puts $out [format "chain %d  chip %5d  partition %5d  total %5d" $index $own $inner $total]
}
set spread [expr {double([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) \
    / [tcl::mathfunc::max {*}$totals]}]
puts $out [format "spread %.1f %%" [expr {100 * $spread}]]
close $out
if {$spread > 0.05} { flow_fail [format "scan chain lengths differ by %.1f %%" [expr {100 * $spread}]] }

# ------------------------------------------------------------------
# Placement and routing of a set of new cells
# ------------------------------------------------------------------
# New cells stand only where fillers stood. Abutting fillers in a row
# form runs; each new cell, widest first, takes the run position
# nearest its first site, and the fillers under it are removed.
# Detailed placement then checks the result with every other cell
# held. The touched nets lose their wires and are routed again, and
# new fillers close what is left of the removed fillers.
set removed_fillers {}
set filler_round 0
set rerouted {}

proc filler_runs {} {
    set rows {}
    foreach row [$::block getRows] {
        dict set rows [[$row getBBox] yMin] [list [$row getOrient] [[$row getSite] getWidth] [[$row getBBox] xMin]]
    }
    set by_row {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y fillers} $by_row {
        if {![dict exists $rows $y]} continue
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {[llength $run] && [lindex $run 2] == $x0} {
                lset run 2 $x1
                lset run 3 [concat [lindex $run 3] [list $filler]]
            } else {
                if {[llength $run]} { lappend runs $run }
                set run [list $y $x0 $x1 [list $filler]]
            }
        }
        if {[llength $run]} { lappend runs $run }
    }
    return [list $rows $runs]
}

proc place_in_fillers {cells} {
    lassign [filler_runs] rows runs
    set order [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    foreach inst $order {
        set width [[$inst getMaster] getWidth]
        set site [expr {[dict exists $::first_site $inst] ? [dict get $::first_site $inst] : [$inst getLocation]}]
        lassign $site sx sy
        set best {}
        set index 0
        foreach run $runs {
            lassign $run y x0 x1
            if {$x1 - $x0 >= $width} {
                lassign [dict get $rows $y] orient step origin
                set x [expr {max($x0, min($x1 - $width, $sx - $width / 2))}]
                set x [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
                if {$x + $width > $x1} { set x [expr {$x - $step}] }
                if {$x >= $x0} {
                    set cost [expr {abs($x + $width / 2 - $sx) + abs($y - $sy)}]
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
                }
            }
            incr index
        }
        if {![llength $best]} { error "no filler run takes [$inst getName]" }
        lassign $best cost index x
        lassign [lindex $runs $index] y x0 x1 fillers
        $inst setOrient [lindex [dict get $rows $y] 0]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set left {}
        set right {}
        foreach filler $fillers {
            lassign $filler f0 f1 handle
            if {$f1 <= $x} {
                lappend left $filler
            } elseif {$f0 >= $x + $width} {
                lappend right $filler
            } else {
                lappend ::removed_fillers [$handle getName]
                odb::dbInst_destroy $handle
            }
        }
        set runs [lreplace $runs $index $index \
            [list $y $x0 $x $left] [list $y [expr {$x + $width}] $x1 $right]]
    }
}

proc route_cells {cells nets} {
    global_route -start_incremental
    place_in_fillers $cells
    set standing {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            lappend standing $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set before [lmap inst $cells { $inst getLocation }]
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    set shifted 0
    foreach inst $cells location $before {
        if {[$inst getLocation] ne $location} { incr shifted }
    }
    puts "change: [llength $cells] cells placed on fillers, $shifted moved again by detailed placement"
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set ::rerouted [$net getName] 1
    }
    global_route -end_incremental
    filler_placement -prefix change_fill_${::filler_round}_ $::kit_fillers
    incr ::filler_round
    global_connect
    detailed_route -output_drc $::report_dir/drc_$::filler_round.rpt \
        -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers end]
}

# Every start net whose pins changed (tapped signals, read data,
# leaves, the chain link) reaches a new cell, so the new cells' nets
# are all that is routed again.
route_cells $added {}

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------
# Hold is mended with new buffers alone: every start cell is held
# while the repair runs, and the buffers are renamed into the change.
# The margin is zero, so that only paths that the change makes miss
# are mended: release 1.2's own paths met hold at sign-off (+0.103 ns,
# run 045), and the flow's extraction reads some of them below that.
set hold_margin 0.0
read_extraction $build_dir/change_route.spef
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend hold_buffers $inst }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setDoNotTouch [dict get $start_cells $name] }
}
set index 0
foreach inst $hold_buffers {
    $inst rename change_hold_$index
    incr index
}
puts "change: [llength $hold_buffers] hold buffers"
if {[llength $hold_buffers]} {
    set added [concat $added $hold_buffers]
    route_cells $hold_buffers {}
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
# A gate that check_antennas names gets a diode beside it, and its net
# is routed again, in at most two rounds.
proc antenna_pins {report} {
    set file [open $report]
    set pins {}
    set net ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && [list $net $pin] ni $pins} { lappend pins [list $net $pin] }
    }
    close $file
    return $pins
}

set diode_master [$db findMaster $antenna_diode]
set diodes {}
for {set round 0} {$round < 2} {incr round} {
    check_antennas -report_file $report_dir/antenna_round$round.rpt
    set pins [antenna_pins $report_dir/antenna_round$round.rpt]
    if {![llength $pins]} break
    set new {}
    set nets {}
    foreach entry $pins {
        lassign $entry net_name pin_name
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} { flow_fail "antenna report names $net_name $pin_name, not found" }
        set diode [odb::dbInst_create $block $diode_master change_diode_[llength $diodes]]
        $diode setLocation {*}[[$iterm getInst] getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend new $diode
        lappend diodes $diode
        lappend nets $net
    }
    set added [concat $added $new]
    route_cells $new $nets
    puts "change: antenna round $round, [llength $new] diodes"
}
flow_stop_on_failures

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
read_extraction $build_dir/change.spef
check_constraints
check_supplies {VDD VSS}
check_antennas -report_file $report_dir/antenna.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_checks -path_delay min_max -to [get_pins u_host.dropped_count*/D] -group_path_count 8 \
    -format full_clock_expanded > $report_dir/counter_paths.rpt
report_checks -path_delay min_max -to [get_pins u_host.u_spi.shift_out*/D] -group_path_count 16 > $report_dir/read_paths.rpt

# What the change added and which nets it routed again
set moved 0
set out [open $report_dir/changes.txt w]
foreach inst $added {
    set name [$inst getName]
    puts $out [format "cell %-44s %-18s %8.2f %8.2f" $name [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] { um $value }]]
}
foreach name [lsort [dict keys $rerouted]] {
    puts $out "net  $name[expr {[dict exists $start_nets $name] ? {} : { (new)}}]"
}
puts $out "fillers removed [llength $removed_fillers]"
close $out
puts "change: [llength $added] cells added, [dict size $rerouted] nets routed again, [llength $removed_fillers] fillers removed"

report_stage
write_verilog $build_dir/change.v
stage_end
