# ------------------------------------------------------------------
# common.tcl      Settings shared by the hand-off view scripts
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

set level     $::env(VIEWS_LEVEL)
set from_dir  $::env(VIEWS_FROM)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)

# The chip takes the partition's views from the hand-off folder.
set ::env(PARTITION_VIEWS) $views_dir
source flow/$level/setup.tcl

# ------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------
# The layout times only slow and fast, so the typical views of the
# partition and the pads are named here.
if {[info exists hard_blocks]} {
    dict set hard_blocks atr_corr lib typ $partition_dir/atr_corr_typ.lib
}
if {[info exists pad_libs]} {
    dict set pad_libs typ $pad_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib
}

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------
proc read_view_libs {corners} {
    set extra [hard_block_views lib]
    if {[info exists ::pad_libs]} {
        dict for {corner file} $::pad_libs { dict lappend extra $corner $file }
    }
    read_kit_libs $corners $::macros $extra
}

proc read_view_lefs {} {
    set extra [hard_block_views lef]
    if {[info exists ::pad_lefs]} { lappend extra {*}$::pad_lefs }
    read_kit_lefs $::macros $extra
}

proc view_spef {corner} {
    return $::views_dir/${::level}_$corner.spef
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path.part w]
    puts -nonewline $file $text
    close $file
    file rename -force $path.part $path
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set failures 0

proc item {ok name detail} {
    if {!$ok} { incr ::failures }
    puts [format "%-5s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {title} {
    if {$::failures} {
        puts "$title FAIL ($::failures)"
        exit 1
    }
    puts "$title PASS"
}
