# ------------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of an ECO round on a routed database
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin that has lost its access point
# next to a new cell; on the routed design of run R1 it did so in its third
# pass, on the scan input of a flop whose net a hold buffer had changed, and
# again in run S3. The nets of that cell then lose their wires as well and
# the router starts again, three times at most. Returns the number of
# attempts and prints them and the router's violations under the tag.
proc eco_detailed_route {block drc_report tag} {
    file delete $drc_report
    set attempts 0
    while {1} {
        incr attempts
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc           $drc_report \
                -drc_report_iter_step 10 \
                -verbose              1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempts >= 3 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> inst_name]} {
            error "$tag detailed route failed: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "$tag detailed route failed on $inst_name, which is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "$tag router stopped on a pin of $inst_name without access; its nets are routed again"
    }
    puts "$tag detailed route attempts $attempts"

    # The report is written by the router; a missing one is no zero
    if {![file exists $drc_report]} {
        error "$tag detailed route wrote no violation report $drc_report"
    }
    set violations 0
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
    puts "$tag router violations $violations"
    return $attempts
}
