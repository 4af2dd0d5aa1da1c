# ------------------------------------------------------------------
# change.tcl      Release 1.5 by connections on release 1.4's layout
# ------------------------------------------------------------------
# Opens the release 1.4 final database, finds the logic and the spares
# by query, rewires them (no cell is added, removed, moved or resized)
# and writes the changed netlist, the touched-net report with each
# net's highest base layer, and the change's layer list. The touched
# nets lose their wires here; route.tcl routes them again.
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl
source flow/atr_chip_metal/setup.tcl
source flow/atr_chip_metal/lib.tcl

set ::stage change
set ::build_dir $metal_dir
set ::report_dir $metal_dir/reports/change
file mkdir $::report_dir
read_db $metal_base
set block [m_block]

# The floorplan's recorded figures ride along to the final database,
# which is read back from DEF.
set file [open $::report_dir/properties.txt w]
foreach name {start_utilization} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} { m_fail "the base database records no $name" }
    puts $file "$name [$property getValue]"
}
close $file
set report [open $::report_dir/change.txt w]
proc say {text} { puts $::report $text; puts "change: $text" }

# Every net's pins before the change, to find the touched nets after it.
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set before [$net getName] [m_net_pins $net]
}

# ------------------------------------------------------------------
# The logic that the change meets
# ------------------------------------------------------------------
# PPS: s is the synchronized pps, and the register pps_last holds the
# complement of p (it resets to 1 and is built as a flop that resets to
# 0). The edge net is the NAND2 of s and that complement, active low.
set sync      [m_inst {u_host.u_pps.u_pps_sync.stage2$}]
set last      [m_inst {u_host.u_pps.pps_last$}]
set s_net     [m_net $sync Q]
set p_bar_net [m_net $last Q]
set s_bar_net [m_net $last D]
set s_bar_drv [[m_driver $s_bar_net] getInst]
if {[m_master $s_bar_drv] ne "sg13g2_inv_1" || [m_net $s_bar_drv A] ne $s_net} {
    m_fail "pps_last/D is not the inverse of s"
}
set edge_gate {}
foreach iterm [m_loads $p_bar_net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_nand2_* [m_master $inst]]
            && [lsort [list [m_net $inst A] [m_net $inst B]]] eq [lsort [list $s_net $p_bar_net]]} {
        lappend edge_gate $inst
    }
}
if {[llength $edge_gate] != 1} { m_fail "[llength $edge_gate] NAND2 of s and the inverse of p" }
set edge_gate [lindex $edge_gate 0]
set edge_net  [m_net $edge_gate Y]
say "pps: s [$s_net getName], inverse of s [$s_bar_net getName], inverse of p [$p_bar_net getName], edge (active low) [$edge_net getName] from [$edge_gate getName], [llength [m_loads $edge_net]] loads"

# CTRL write: bits 0 to 2 load from the write data when the shared
# hold net is 0 (o21ai: A1 the inverted data bit, A2 the hold net, B1
# the NAND2 of the register and the hold net).
set hold_nets {}
foreach {reg bit} {u_host.cfg_run$ 0 u_host.cfg_capture$ 1 u_host.irq_enable$ 2} {
    set flop [m_inst $reg]
    set gate [[m_driver [m_net $flop D]] getInst]
    if {[m_master $gate] ne "sg13g2_o21ai_1"} { m_fail "$reg D is not an o21ai" }
    set hold [m_net $gate A2]
    set keep [[m_driver [m_net $gate B1]] getInst]
    if {[lsort [list [m_net $keep A] [m_net $keep B]]] ne [lsort [list [m_net $flop Q] $hold]]} {
        m_fail "$reg does not hold on [$hold getName]"
    }
    # The data pin reads bit BIT of the write word, {shift_in, mosi}.
    set data [m_net $gate A1]
    set values {}
    set shift_prefix [expr {$bit == 0 ? {u_host.u_spi.u_mosi_sync.stage2$} : "u_host.u_spi.shift_in\\\[[expr {$bit - 1}]\\\]\$"}]
    set source [m_net [m_inst $shift_prefix] Q]
    if {[m_eval $data [dict create [$source getName] 0]] != 1 || [m_eval $data [dict create [$source getName] 1]] != 0} {
        m_fail "$reg does not load the inverse of [$source getName]"
    }
    lappend hold_nets $hold
}
if {[llength [lsort -unique $hold_nets]] != 1} { m_fail "CTRL bits hold on different nets" }
set hold_net [lindex $hold_nets 0]
set wdata3_net [m_net [m_inst {u_host.u_spi.shift_in\[2\]$}] Q]
say "ctrl write: hold net [$hold_net getName] ([llength [m_loads $hold_net]] loads), write data bit 3 [$wdata3_net getName] (top layer [m_top_layer $wdata3_net])"

# Read word bit 3: at addresses 0 and 4 the a22oi whose A1 reads the
# revision cell of bit 3 gives the bit, active low, to the rest of the
# read path, which qualifies it by reg_addr[3] and reg_addr[6:4]. The
# tap is that gate's output.
set rev3_low  [m_find_net {u_host.u_revision.g_bit\[3\].low}]
set rev3_high [m_find_net {u_host.u_revision.g_bit\[3\].high}]
set rev3_net [expr {[llength [m_loads $rev3_low]] ? $rev3_low : $rev3_high}]
set readers [m_loads $rev3_net]
if {[llength $readers] != 1} { m_fail "revision bit 3 has [llength $readers] readers" }
set tap_gate [[lindex $readers 0] getInst]
if {[m_master $tap_gate] ne "sg13g2_a22oi_1" || [[[lindex $readers 0] getMTerm] getName] ne "A1"} {
    m_fail "the reader of revision bit 3 is not an a22oi at A1"
}
set tap_net [m_net $tap_gate Y]
set addr_regs [lmap i {0 1 2 3} { m_inst "u_host.u_spi.reg_addr\\\[$i\\\]\$" }]

# The tap's own select must be reg_addr[2:0] == 0, so that an address-1
# term beside it is qualified the same way downstream.
set sel0 [m_net $tap_gate A2]
foreach code {0 1 2 3 4 5 6 7} {
    set values {}
    foreach i {0 1 2} { dict set values [[m_net [lindex $addr_regs $i] Q] getName] [expr {($code >> $i) & 1}] }
    if {[m_eval $sel0 $values] != ($code == 0)} { m_fail "the tap's select is not reg_addr\[2:0\] == 0" }
}
say "read bit 3: tap [$tap_net getName] from [$tap_gate getName] (top layer [m_top_layer $tap_net]), select [$sel0 getName]"

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------
# PPS_FALL: a flop of a full island, whose scan link stays below
# Metal5, nearest to the CTRL register bits.
set ctrl_flop [m_inst {u_host.irq_enable$}]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_full[0-9]+_flop[0-9]+$} [$inst getName]]} { lappend flops $inst }
}
if {[llength $flops] != 4} { m_fail "[llength $flops] flops in the full islands" }
set choices {}
foreach flop $flops {
    set q [m_net $flop Q]
    set top [m_top_layer $q]
    set dist [m_distance $flop $ctrl_flop]
    say "candidate PPS_FALL [$flop getName]: scan link [$q getName] top layer $top, [format %.0f $dist] um from the CTRL bits"
    if {[m_below $q Metal5]} { lappend choices [list $flop $dist] }
}
if {![llength $choices]} { m_fail "no full-island flop has its scan link below Metal5" }
set pps_fall [lindex [lsort -real -index 1 $choices] 0 0]
regexp {^(spare_full[0-9]+)_} [$pps_fall getName] -> full
set f_net [m_net $pps_fall Q]
say "PPS_FALL is [$pps_fall getName] of $full"

# The address-1 select for the read term: a net equal to
# reg_addr[3:0] == 1, below Metal5 where one is, nearest to the island.
set full_aoi [m_find_inst ${full}_aoi0]
set candidates [m_decode_nets $addr_regs {expr {[join $bits ""] eq "1000"}} 4 $full_aoi]
if {![llength $candidates]} { m_fail "no net decodes reg_addr\[3:0\] == 1" }
set sel1_net ""
foreach entry $candidates {
    lassign $entry net dist
    say "candidate address-1 select [$net getName]: top layer [m_top_layer $net], [format %.0f $dist] um, [llength [m_loads $net]] loads"
    if {$sel1_net eq "" && [m_below $net Metal5] && [llength [$net getITerms]] < 8} { set sel1_net $net }
}
if {$sel1_net eq ""} { m_fail "no address-1 select below Metal5 with room" }
say "address-1 select [$sel1_net getName]"

# The edge select: the reduced island nearest to the edge gate.
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_reduced[0-9]+)_mux0$} [$inst getName] -> island]} {
        lappend islands [list $island [m_distance $inst $edge_gate]]
    }
}
set islands [lsort -real -index 1 $islands]
lassign [lindex $islands 0] reduced reduced_dist
say "edge select from $reduced, [format %.0f $reduced_dist] um from the edge gate"

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------
foreach {key name} $metal_nets { set new($key) [m_new_net $name] }

# PPS_FALL and its write multiplexer: hold (1) keeps Q, 0 loads bit 3.
set mux [m_find_inst ${full}_mux0]
m_untie $mux A0 $wdata3_net
m_untie $mux A1 $f_net
m_untie $mux S  $hold_net
m_drive $mux X  $new(write_d)
m_untie $pps_fall D $new(write_d)

# Read bit 3: tap' = ~(f & sel1 | ~tap), active low as the tap is.
set inv [m_find_inst ${full}_inv0]
set aoi $full_aoi
set tap_loads [m_loads $tap_net]
m_untie $inv A $tap_net
m_drive $inv Y $new(read_n)
m_untie $aoi A1 $f_net
m_untie $aoi A2 $sel1_net
m_untie $aoi B1 $new(read_n)
m_drive $aoi Y  $new(read)
foreach iterm $tap_loads { m_connect [$iterm getInst] [[$iterm getMTerm] getName] $new(read) }

# PPS_FALL to the edge select through the island's buffer.
set buf [m_find_inst ${full}_buf0]
m_untie $buf A $f_net
m_drive $buf X $new(far)

# Edge select: falling edge (active low) = NAND2(~s, p), with p from the
# inverter of the flop's complement; the multiplexer picks it when
# PPS_FALL is 1 and drives every load of the old edge net.
set r_inv  [m_find_inst ${reduced}_inv0]
set r_nand [m_find_inst ${reduced}_nand0]
set r_mux  [m_find_inst ${reduced}_mux0]
set edge_loads [m_loads $edge_net]
m_untie $r_inv A $p_bar_net
m_drive $r_inv Y $new(p)
m_untie $r_nand A $s_bar_net
m_untie $r_nand B $new(p)
m_drive $r_nand Y $new(fall_n)
m_untie $r_mux A0 $edge_net
m_untie $r_mux A1 $new(fall_n)
m_untie $r_mux S  $new(far)
m_drive $r_mux X  $new(edge_n)
foreach iterm $edge_loads { m_connect [$iterm getInst] [[$iterm getMTerm] getName] $new(edge_n) }

# Revision 74 (was 73): bits 0 and 1 from 1 to 0, bit 2 from 0 to 1.
foreach {bit from to} {0 high low 1 high low 2 low high} {
    set old [m_find_net "u_host.u_revision.g_bit\\\[$bit\\\].$from"]
    set target [m_find_net "u_host.u_revision.g_bit\\\[$bit\\\].$to"]
    set readers [m_loads $old]
    if {[llength $readers] != 1 || [llength [m_loads $target]] != 0} {
        m_fail "revision bit $bit: [llength $readers] readers on $from, [llength [m_loads $target]] on $to"
    }
    set iterm [lindex $readers 0]
    m_connect [$iterm getInst] [[$iterm getMTerm] getName] $target
}

# ------------------------------------------------------------------
# Touched nets, their base layers and the change's layer list
# ------------------------------------------------------------------
say "edits: [llength $::m_edits]"
foreach edit $::m_edits { say "  edit [join $edit { }]" }

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    set pins [m_net_pins $net]
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $net }
}
set tech [$block getTech]
set top_level [m_level $metal_aim_top]
set list_file [open $::report_dir/touched_nets.txt w]
puts $list_file "# net  pins  base_top_layer  base_layers (generated by flow/atr_chip_metal/change.tcl)"
foreach net $touched {
    set layers [m_wire_layers $net]
    set top [expr {[llength $layers] ? [lindex $layers end] : "none"}]
    set top_level [expr {max($top_level, [m_level $top])}]
    puts $list_file [format "%-40s %3d  %-9s %s" [$net getName] [llength [$net getITerms]] $top [join $layers ,]]
}
close $list_file
say "touched nets: [llength $touched]"

# The changed layers: the routing layers up to the highest touched one
# and the cut layers between them.
set layers {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
        lappend layers [$layer getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL" && [$above getRoutingLevel] <= $top_level && [$below getRoutingLevel] >= 1} {
        lappend cuts [$layer getName]
    }
}
foreach name $metal_never {
    if {$name in $layers || $name in $cuts} { m_fail "the change would redraw $name" }
}
set file [open $::report_dir/layers.txt w]
puts $file [join [concat $layers $cuts] \n]
close $file
say "changed layers: [join [concat $layers $cuts] { }]"

# The touched nets are routed again whole.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Spares used, for the spare check
set file [open $::report_dir/used_spares.txt w]
foreach inst [list $pps_fall $mux $inv $aoi $buf $r_inv $r_nand $r_mux] { puts $file [$inst getName] }
close $file

close $report
write_verilog $metal_dir/change.v
write_def $metal_dir/change.def
write_db $metal_dir/change.odb
puts "stage change of atr_chip_metal written"
