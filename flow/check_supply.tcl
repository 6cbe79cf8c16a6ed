# Every supply pin of every instance is on VDD or VSS, and both grids are in
# one piece. Run: openroad -exit -no_init flow/check_supply.tcl with DATABASE set.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# supply pins
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose] > 0} {
    puts "FAIL supply pins off their net: [llength $loose], first [lrange $loose 0 4]"
    incr failures
} else {
    puts "PASS every supply pin on VDD or VSS"
}

# grid in one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        puts "FAIL grid of $net: $result"
        incr failures
    } elseif {$result == 0} {
        puts "FAIL grid of $net is not connected"
        incr failures
    } else {
        puts "PASS grid of $net"
    }
}

if {$failures > 0} {
    exit 1
}
