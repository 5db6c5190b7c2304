# ------------------------------------------------------------------------------
# report_loop.tcl
# Setup slack of each engine's decision loop at SS
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]

set block   [ord::get_db_block]
set reserve 45.0

# ---------------------------------------------------------------- register groups
# The vote step ends at the carry-save registers of the vote sum, the
# decision step (threshold compare and mask update) at the candidate,
# voting and remainder registers. The window unit's total, whose adder is
# the eleventh vote_sum copy that ECO 1 rewires, ends at its sum and carry
# registers and feeds the half-total that starts each median.
set groups {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^(g_lane\[\d+\]\.u_median_lane\.u_engine_[uv])\.(zero_save|zero_carry)\[} $name -> engine]} {
        dict lappend groups [list $engine vote] $inst
    } elseif {[regexp {^(g_lane\[\d+\]\.u_median_lane\.u_engine_[uv])\.(candidates|voting|remainder)\[} $name -> engine]} {
        dict lappend groups [list $engine decision] $inst
    } elseif {[regexp {^u_window_unit\.total_(sum|carry)\[} $name]} {
        dict lappend groups [list u_window_unit total] $inst
    }
}
if {[dict size $groups] != 21} {
    error "expected the vote and decision registers of 10 engines and the window unit's total registers, found [dict size $groups] groups"
}

# ---------------------------------------------------------------- slack
# Pin properties are in the library's time unit, ps on ASAP7
proc worst_setup {insts} {
    set worst 1e9
    foreach inst $insts {
        set pin [get_pins "[$inst getName]/D"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set below 0
set overall 1e9
foreach key [lsort [dict keys $groups]] {
    lassign $key engine step
    set slack [worst_setup [dict get $groups $key]]
    set overall [expr {min($overall, $slack)}]
    set note ""
    if {$slack < $reserve} {
        set note "  below the ${reserve} ps reserve"
        incr below
    }
    puts [format "LOOP %-40s %-9s %3d registers  worst setup %+7.1f ps%s" \
        $engine $step [llength [dict get $groups $key]] $slack $note]
}
puts [format "LOOP worst %+.1f ps at %s (%s); %d of %d groups below the %.0f ps reserve" \
    $overall $corner $parasitics $below [dict size $groups] $reserve]
