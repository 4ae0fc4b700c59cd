package require json

# SETTINGS
proc give_up {text} {
    puts "handoff_sdc_compare: ERROR $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
    return $::env($name)
}

set summary   [setting HANDOFF_SUMMARY]
set reports   [setting SIGNOFF_REPORTS]
set tolerance [setting SLACK_TOLERANCE]
set expected  [setting HANDOFF_EXPECTED]
set failures  0

proc fail {text} {
    puts "handoff_sdc_compare: FAIL $text"
    incr ::failures
}

proc read_file {path} {
    if {![file isfile $path]} {
        give_up "missing input $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# SIGN-OFF FIGURES
# Each level's figures, and the constraint files that its run read with their hashes.
set figures {}
set constraints {}
foreach entry $reports {
    if {![regexp {^([^=]+)=(.+)$} $entry -> level path]} {
        give_up "SIGNOFF_REPORTS wants LEVEL=FILE entries, got $entry"
    }
    if {[catch {json::json2dict [read_file $path]} report]} {
        give_up "cannot read $path: $report"
    }
    dict set figures $level [dict get $report figures]
    dict for {input hash} [dict get $report inputs] {
        if {[string match constraints/*.sdc $input]} {
            dict set constraints $level $input $hash
        }
    }
}

# A mode file that changed since sign-off ran makes its figures no measure of the hand-off.
proc changed_constraints {level mode} {
    set file constraints/$level.$mode.sdc
    if {![dict exists $::constraints $level $file]} {
        return "sign-off lists no $file"
    }
    if {![file isfile $file]} {
        return "$file is missing"
    }
    set current [lindex [exec sha256sum $file] 0]
    if {$current ne [dict get $::constraints $level $file]} {
        return "sign-off read another $file"
    }
    return ""
}

# COMPARISON
set rows 0
puts [format "handoff_sdc_compare: %-13s %-8s %-13s %10s %10s %8s %10s %10s %8s  %s" \
    level mode corner "setup" "sign-off" "diff ps" "hold" "sign-off" "diff ps" result]
foreach line [split [read_file $summary] \n] {
    if {![regexp {^handoff_sdc_check: (\S+) (\S+) (\S+) setup (\S+) hold (\S+) ns} $line -> level mode corner setup hold]} {
        continue
    }
    incr rows
    set seen($level.$mode.$corner) 1
    if {![dict exists $figures $level]} {
        fail "$level $mode $corner: no sign-off report of $level"
        continue
    }
    set found 1
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $level $key]} {
            fail "$level $mode $corner: sign-off has no figure $key"
            set found 0
            continue
        }
        set signed($check) [dict get $figures $level $key]
        set gap($check) [expr {1000.0 * ([set $check] - $signed($check))}]
    }
    if {!$found} continue

    set reason [changed_constraints $level $mode]
    set result agrees
    if {$reason ne ""} {
        set result "not comparable: $reason"
    } elseif {abs($gap(setup)) > 1000.0 * $tolerance || abs($gap(hold)) > 1000.0 * $tolerance} {
        set result differs
    }
    puts [format "handoff_sdc_compare: %-13s %-8s %-13s %10.4f %10.4f %+8.1f %10.4f %10.4f %+8.1f  %s" \
        $level $mode $corner $setup $signed(setup) $gap(setup) $hold $signed(hold) $gap(hold) $result]
    if {$result ne "agrees"} {
        incr failures
    }
}
foreach name $expected {
    if {![info exists seen($name)]} {
        fail "the check reported no slack for $name"
    }
}
if {$rows == 0} {
    give_up "no slack lines in $summary"
}

# RESULT
if {$failures > 0} {
    puts "handoff_sdc_compare: $failures of [llength $expected] rows do not agree with sign-off within [expr {1000.0 * $tolerance}] ps"
    exit 1
}
puts "handoff_sdc_compare: all $rows rows agree with sign-off within [expr {1000.0 * $tolerance}] ps"
