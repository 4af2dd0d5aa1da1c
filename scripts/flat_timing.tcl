# ------------------------------------------------------------------
# flat_timing.tcl      Setup and hold across both levels, flat
# ------------------------------------------------------------------
source scripts/flat_design.tcl

set modes   {func shift}
set corners {slow fast}
set report_dir build/checks/flat_timing
if {[info exists ::env(CHECK_REPORTS)]} { set report_dir $::env(CHECK_REPORTS) }
file mkdir $report_dir

# ------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------
# Each corner is timed in a session of its own, because a session
# with several corners mixes their clock latencies.
if {[info exists ::env(FLAT_SCENE)]} {
    lassign [split $::env(FLAT_SCENE) :] mode corner
    load_flat_design $corner
    read_flat_constraints $mode

    set base $report_dir/$mode.$corner
    report_checks -path_delay max -group_path_count 10 -digits 3 > $base.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 3 > $base.hold.rpt
    puts [format "SCENE %s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
    exit 0
}

# ------------------------------------------------------------------
# All modes and corners
# ------------------------------------------------------------------
set failed 0
proc item {ok name detail} {
    if {!$ok} { incr ::failed }
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

set figures {}
foreach mode $modes {
    foreach corner $corners {
        set log $report_dir/$mode.$corner.log
        set ::env(FLAT_SCENE) $mode:$corner
        set status [catch {
            exec [info nameofexecutable] -exit -no_splash -threads [thread_count] [info script] > $log 2>@1
        } message]
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp {SCENE \S+ \S+ setup (\S+) hold (\S+)} $text -> setup hold]} {
            set reason "no result"
            regexp {Error: ([^\n]*)} $text -> reason
            item 0 $mode/$corner "$reason, see $log"
            continue
        }
        if {$status} {
            item 0 $mode/$corner "session failed after its result, see $log"
        }
        # An empty timing graph reports an unbounded slack.
        foreach kind {setup hold} {
            set slack [set $kind]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                item 0 $kind/$mode/$corner "no path timed ($slack)"
            } else {
                item [expr {$slack >= 0}] $kind/$mode/$corner [format "worst slack %.3f ns" $slack]
                dict set figures $kind/$mode/$corner $slack
            }
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
foreach kind {setup hold} {
    set values {}
    dict for {key value} $figures {
        if {[string match $kind/* $key]} { lappend values $value }
    }
    if {[llength $values]} {
        puts [format "FIGURE flat_%s_slack_ns %.3f" $kind [tcl::mathfunc::min {*}$values]]
    }
}
if {$failed || [dict size $figures] != 2 * [llength $modes] * [llength $corners]} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
