# ------------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of an ECO round on a routed database
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin without access point. On the
# routed design of run R1 it did so in its third pass on the scan input of
# a flop whose net a hold buffer had changed, and in runs S3, S5 and S6 on
# the scan input of u_axi_regs.reg_table[20], a flop that the round leaves
# alone. The nets of that cell then lose their wires as well and the router
# starts again, three times at most.
#
# The router keeps its design in memory from one detailed_route to the next
# in a session, markers included, and reads no database on the second call.
# In run S6 the second call started with the 743 markers of the stopped one,
# routed clean around them and reported them to the end, while the checker
# found none of them in the written database. Each attempt therefore runs in
# a session of its own that reads the database from disk.

# ---------------------------------------------------------------- one attempt
# Runs in its own session: routes the database, checks antennas and writes
# the routed database, or records why the router stopped
proc eco_route_attempt {input_odb output_odb drc_report antenna_report status_file} {
    read_db $input_odb
    set_routing_layers -signal M2-M7 -clock M4-M7

    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $drc_report \
            -drc_report_iter_step 10 \
            -verbose              1
    } message]
    set log [utl::teeStringEnd]

    set status [open $status_file w]
    if {$failed} {
        if {[regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> inst_name]} {
            puts $status [list access $inst_name]
        } else {
            puts $status [list failed $message]
        }
        close $status
        return
    }
    check_antennas -report_file $antenna_report
    write_db $output_odb
    puts $status [list routed]
    close $status
}

# ---------------------------------------------------------------- attempts
# Writes the block to route_odb, routes it in a new session into output_odb
# and starts again from route_odb after DRT-1231. Returns the number of
# attempts and prints them and the router's violations under the tag.
proc eco_detailed_route_sessions {block route_odb output_odb drc_report antenna_report tag} {
    set status_file "$route_odb.status"
    set script_file "$route_odb.tcl"
    set channel [open $script_file w]
    puts $channel [list source [file join $::env(PROJECT_ROOT) flow scripts eco_route.tcl]]
    puts $channel [list eco_route_attempt $route_odb $output_odb $drc_report $antenna_report $status_file]
    close $channel

    set attempts 0
    while {1} {
        incr attempts
        file delete $drc_report $output_odb $status_file {*}[glob -nocomplain "$drc_report-*.rpt"]
        write_db $route_odb
        puts "$tag detailed route attempt $attempts in a new session on $route_odb"
        catch {
            exec openroad -exit -no_splash -threads [ord::thread_count] $script_file >@ stdout 2>@ stderr
        } message
        if {![file exists $status_file]} {
            error "$tag detailed route session ended without a status: $message"
        }
        set channel [open $status_file]
        set status [string trim [read $channel]]
        close $channel

        lassign $status result detail
        if {$result eq "routed"} break
        if {$result ne "access" || $attempts >= 3} {
            error "$tag detailed route failed: $status"
        }
        set inst [$block findInst $detail]
        if {$inst eq "NULL"} {
            error "$tag detailed route failed on $detail, which is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "$tag router stopped on a pin of $detail without access; its nets are routed again"
    }
    puts "$tag detailed route attempts $attempts"

    if {![file exists $output_odb]} {
        error "$tag detailed route wrote no database $output_odb"
    }
    eco_count_violations $drc_report $tag
    return $attempts
}

# ---------------------------------------------------------------- violations
# The report is written by the router; a missing one is no zero
proc eco_count_violations {drc_report tag} {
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
    return $violations
}

# ---------------------------------------------------------------- in this session
# For a session that goes on with the routed block, as a revision's does.
# After DRT-1231 the nets of that cell lose their wires and the router runs
# again in this session, three times at most. The router then starts from
# the stopped attempt's state, so its report carries that attempt's markers
# (run S6's base round, runs/eco_round.rst); the session says so. Neither
# revision met DRT-1231 in runs S3 to S6.
proc eco_detailed_route {block drc_report tag} {
    set attempts 0
    while {1} {
        incr attempts
        file delete $drc_report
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
        puts "$tag router stopped on a pin of $inst_name without access; its nets are routed again in this session, whose report then holds the stopped attempt's markers"
    }
    puts "$tag detailed route attempts $attempts"
    eco_count_violations $drc_report $tag
    return $attempts
}
