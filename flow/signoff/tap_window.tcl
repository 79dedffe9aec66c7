# The TAP's BIST start against the core clock, at one corner (tap_window.sh)

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the TAP window check needs $name"
    }
    return $::env($name)
}

proc fail {text} {
    puts "TAP WINDOW FAIL: $text"
    exit 1
}

set corner [setting TAP_CORNER]
set margin [setting TAP_MARGIN]

# Core period of the grade
source [setting TAP_CORE_CLOCK]
if {![info exists core_clock_ns] || ![string is double -strict $core_clock_ns] || $core_clock_ns <= 0} {
    fail "no core_clock_ns in [setting TAP_CORE_CLOCK]"
}
set period $core_clock_ns
puts "TAP WINDOW $corner: clk period $period ns"

foreach lib [setting TAP_LIBS] {
    read_liberty $lib
}
read_verilog [setting TAP_NETLIST]
link_design acl_top
read_spef [setting TAP_SPEF]

# The interface times a trst_n and the update at the pins, and allows the
# cells between the pins and the start's synchronizer the margin on each side
# of a core edge. Each side is a setup or hold check against the edge at the
# pins: trst_n the margin before an edge must cancel the start, and the margin
# after it must not; the update the margin before an edge must be taken, and
# the margin after one must not. The two tck clocks place the update's falling
# edge at those two points of the core period.
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck_late -period $period -waveform [list 0.5 [expr {$period - $margin}]] [get_ports tck]
create_clock -name tck_early -period $period -waveform [list 0.0 $margin] -add [get_ports tck]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max [expr {$period - $margin}] [get_ports trst_n]
set_input_delay -clock clk -min $margin [get_ports trst_n]

# The reset reaches the synchronizer through the start flop's clear
set sta_preset_clear_arcs_enabled 1

set start [get_cells -quiet {u_tap.tap_bist_start*}]
set sampler [get_pins -quiet {u_bist.u_tap_sync.first*/D}]
if {[llength $start] != 1 || [llength $sampler] != 1} {
    fail "no single start flop ([llength $start]) or synchronizer input ([llength $sampler]) in the netlist"
}

proc worst {from side} {
    set paths [find_timing_paths -from $from -to $::sampler -path_delay $side]
    if {![llength $paths]} {
        fail "no $side path from [get_full_name $from] to the synchronizer"
    }
    return [get_property [lindex $paths 0] slack]
}

set status 0
foreach {name from side} [list \
    "trst_n before the edge cancels" [get_ports trst_n] max \
    "trst_n after the edge lets BIST run" [get_ports trst_n] min \
    "update before the edge is taken" [get_clocks tck_late] max \
    "update after the edge is not taken" [get_clocks tck_early] min] {
    set slack [worst $from $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$name: no slack ($slack)"
    }
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
        set status 1
    }
    puts [format "TAP WINDOW %s %s: %s, slack %.3f ns with a margin of %.2f ns" $verdict $corner $name $slack $margin]
}
foreach hook [setting TAP_HOOKS] {
    source $hook
}
exit $status
