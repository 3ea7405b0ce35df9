# Flat timing of a partition's boundary arcs at the points that scripts/handoff_views.py plans
# ARCS_CORNER, ARCS_NETLIST, ARCS_SPEF, ARCS_SDC, ARCS_PLAN, ARCS_OUT
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ARCS_CORNER)

# The same cells as the views, one corner a session
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
            read_liberty $lib
        }
    }
}
read_verilog $::env(ARCS_NETLIST)
link_design eqm_port
read_spef $::env(ARCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
puts [format "arcs %s setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]

# Boundary as the views see it
# The views carry no source latency and no clock uncertainty, because the top applies its own.
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
}

# Plan
set plan [open $::env(ARCS_PLAN)]
gets $plan header
set columns [split $header \t]
set lines {}
while {[gets $plan row] >= 0} {
    set fields {}
    foreach name $columns value [split $row \t] {
        dict set fields $name $value
    }
    lappend lines $fields
}
close $plan
if {![llength $lines]} {
    error "arcs: empty plan $::env(ARCS_PLAN)"
}

set out [open $::env(ARCS_OUT) w]
proc record {fields value} {
    puts $::out "[dict get $fields arc]\t[dict get $fields point]\t$value"
}

# The worst of a property over the path ends of every group, or "" where there is none
proc worst {paths property pick} {
    set values [lmap path $paths {get_property $path $property}]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
}

# Clock slew of a point, and the slew or load of each planned pin
proc apply_point {point kinds} {
    set clock_slew ""
    foreach fields $::lines {
        if {[dict get $fields point] != $point || [dict get $fields kind] ni $kinds} {
            continue
        }
        set clock_slew [dict get $fields clock_slew]
        set port [get_ports [dict get $fields pin]]
        if {[dict get $fields kind] in {late early}} {
            set_load [dict get $fields setting] $port
        } else {
            set_input_transition [dict get $fields setting] $port
        }
    }
    foreach clock [all_clocks] {
        set_input_transition $clock_slew [get_ports [get_name $clock]]
    }
}

# Setup and hold with the partition's derates, one related clock at a time
set measured 0
foreach point {0 1} {
    apply_point $point {setup hold}
    foreach group [lsort -unique [lmap fields $lines {dict get $fields group}]] {
        set delayed {}
        foreach fields $lines {
            if {[dict get $fields point] == $point && [dict get $fields group] == $group
                && [dict get $fields kind] in {setup hold}} {
                dict set delayed [dict get $fields pin] [dict get $fields clock]
            }
        }
        dict for {pin clock} $delayed {
            set_input_delay 0 -clock $clock [get_ports $pin]
        }
        foreach fields $lines {
            if {[dict get $fields point] != $point || [dict get $fields group] != $group
                || [dict get $fields kind] ni {setup hold}} {
                continue
            }
            set clock [get_clocks [dict get $fields clock]]
            set side [expr {[dict get $fields kind] eq "setup" ? "max" : "min"}]
            set paths [find_timing_paths -[dict get $fields edge]_from [get_ports [dict get $fields pin]] \
                -to $clock -path_delay $side]
            set slack [worst $paths slack min]
            if {$slack eq ""} {
                record $fields none
                continue
            }
            if {$side eq "max"} {
                record $fields [format %.4f [expr {[get_property $clock period] - $slack}]]
            } else {
                record $fields [format %.4f [expr {-$slack}]]
            }
            incr measured
        }
        dict for {pin clock} $delayed {
            unset_input_delay -clock [get_clocks $clock] [get_ports $pin]
        }
    }
}

# Clock to output without derates: the top derates these arcs as it does every cell
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach point {0 1} {
    apply_point $point {late early}
    foreach fields $lines {
        if {[dict get $fields point] != $point || [dict get $fields kind] ni {late early}} {
            continue
        }
        set side [expr {[dict get $fields kind] eq "late" ? "max" : "min"}]
        set paths [find_timing_paths -from [get_clocks [dict get $fields clock]] \
            -[dict get $fields edge]_to [get_ports [dict get $fields pin]] -path_delay $side]
        set arrival [worst $paths arrival $side]
        if {$arrival eq ""} {
            record $fields none
            continue
        }
        record $fields [format %.4f $arrival]
        incr measured
    }
}
puts $out end
close $out
puts "arcs $corner: $measured of [llength $lines] arc points timed"
